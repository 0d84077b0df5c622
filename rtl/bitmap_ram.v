// Free bitmap register file wrapper

module bitmap_ram (
    input  wire        clk,

    input  wire        read_enable,
    input  wire [5:0]  read_address,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,

    input  wire        bist_active,
    input  wire        bist_enable,
    input  wire        bist_write,
    input  wire [5:0]  bist_address,
    input  wire [63:0] bist_write_data,

    output wire [63:0] read_data
);

    wire        ram_read_enable;
    wire [5:0]  ram_read_address;
    wire        ram_write_enable;
    wire [5:0]  ram_write_address;
    wire [63:0] ram_write_data;

    // Select the port owner
    assign ram_read_enable = bist_active ? (bist_enable & ~bist_write) : read_enable;
    assign ram_read_address = bist_active ? bist_address : read_address;
    assign ram_write_enable = bist_active ? (bist_enable & bist_write) : write_enable;
    assign ram_write_address = bist_active ? bist_address : write_address;
    assign ram_write_data = bist_active ? bist_write_data : write_data;

    // Write whole words only
    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .ren_in    (ram_read_enable),
        .raddr_in  (ram_read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (ram_write_enable),
        .waddr_in  (ram_write_address),
        .wdata_in  (ram_write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
