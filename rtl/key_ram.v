// Key-store slice wrapper

module key_ram (
    input  wire         clk,

    input  wire         enable,
    input  wire         write,
    input  wire [10:0]  address,
    input  wire [38:0]  write_data,

    input  wire         bist_active,
    input  wire         bist_enable,
    input  wire         bist_write,
    input  wire [10:0]  bist_address,
    input  wire [38:0]  bist_write_data,

    output wire [38:0]  read_data
);

    wire         ram_enable;
    wire         ram_write;
    wire [10:0]  ram_address;
    wire [38:0]  ram_write_data;

    // Select the port owner
    assign ram_enable = bist_active ? bist_enable : enable;
    assign ram_write = bist_active ? bist_write : write;
    assign ram_address = bist_active ? bist_address : address;
    assign ram_write_data = bist_active ? bist_write_data : write_data;

    fakeram7_2048x39 u_ram (
        .clk     (clk),
        .ce_in   (ram_enable),
        .we_in   (ram_write),
        .addr_in (ram_address),
        .wd_in   (ram_write_data),
        .rd_out  (read_data)
    );

endmodule
