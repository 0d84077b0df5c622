// Bucket bank SRAM model

module fakeram7_256x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:255];
    integer word;

    // Read with one cycle of latency, write whole words
    // The output holds its last read value in every cycle without a read. An
    // unknown enable or write address poisons the array, as a real macro could
    // write anywhere.
    always @(posedge clk) begin
        if (ce_in == 1'b1 && we_in == 1'b0) begin
            rd_out <= mem[addr_in];
        end else if (ce_in == 1'b1 && we_in == 1'b1 && (^addr_in == 1'b0 || ^addr_in == 1'b1)) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0) begin
            rd_out <= {256{1'bx}};
            for (word = 0; word < 256; word = word + 1)
                mem[word] <= {256{1'bx}};
        end
    end

endmodule
