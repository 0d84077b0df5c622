// Bucket banks and their port registers

module bucket_store (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         odd,

    input  wire         lookup_read,
    input  wire [7:0]   lookup_index,
    input  wire [7:0]   lookup_alt_index,

    input  wire [1:0]   update_enable,
    input  wire [1:0]   update_write,
    input  wire [7:0]   update_address_0,
    input  wire [7:0]   update_address_1,
    input  wire [255:0] write_data_0,
    input  wire [255:0] write_data_1,

    input  wire         clear,
    input  wire [7:0]   clear_address,

    input  wire         bist_active,
    input  wire         bist_enable,
    input  wire         bist_write,
    input  wire [7:0]   bist_address,
    input  wire [255:0] bist_write_data,

    output wire [255:0] read_data_0,
    output wire [255:0] read_data_1,
    output reg          lookup_data_valid
);

    reg [1:0] port_enable;
    reg [1:0] port_write;
    reg       port_zero;
    reg [7:0] port_address_0;
    reg [7:0] port_address_1;
    reg       lookup_access;

    wire [255:0] bank_data_0;
    wire [255:0] bank_data_1;

    // Port registers
    // Lookups are loaded in odd cycles for an access at the end of the even
    // cycle, updates in even cycles for an access at the end of the odd one.
    always @(posedge clk) begin
        if (core_reset) begin
            port_enable <= 2'b00;
            port_write <= 2'b00;
            port_zero <= 1'b0;
            lookup_access <= 1'b0;
        end else if (clear) begin
            port_enable <= 2'b11;
            port_write <= 2'b11;
            port_zero <= 1'b1;
            lookup_access <= 1'b0;
        end else if (odd) begin
            port_enable <= {2{lookup_read}};
            port_write <= 2'b00;
            port_zero <= 1'b0;
            lookup_access <= lookup_read;
        end else begin
            port_enable <= update_enable;
            port_write <= update_write;
            port_zero <= 1'b0;
            lookup_access <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            port_address_0 <= clear_address;
            port_address_1 <= clear_address;
        end else if (odd) begin
            port_address_0 <= lookup_index;
            port_address_1 <= lookup_alt_index;
        end else begin
            port_address_0 <= update_address_0;
            port_address_1 <= update_address_1;
        end
    end

    // Read data follows each access by one cycle
    always @(posedge clk) begin
        if (core_reset) begin
            lookup_data_valid <= 1'b0;
        end else begin
            lookup_data_valid <= lookup_access;
        end
    end

    // Write data comes straight from the head of the write queue, which holds
    // it through the access cycle.
    assign bank_data_0 = port_zero ? 256'd0 : write_data_0;
    assign bank_data_1 = port_zero ? 256'd0 : write_data_1;

    bucket_ram u_bank_0 (
        .clk             (clk),
        .enable          (port_enable[0]),
        .write           (port_write[0]),
        .address         (port_address_0),
        .write_data      (bank_data_0),
        .bist_active     (bist_active),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .read_data       (read_data_0)
    );

    bucket_ram u_bank_1 (
        .clk             (clk),
        .enable          (port_enable[1]),
        .write           (port_write[1]),
        .address         (port_address_1),
        .write_data      (bank_data_1),
        .bist_active     (bist_active),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .read_data       (read_data_1)
    );

endmodule
