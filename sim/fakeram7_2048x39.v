// Key-store slice SRAM model

module fakeram7_2048x39 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [10:0]  addr_in,
    input  wire [38:0]  wd_in,
    output reg  [38:0]  rd_out
);

    reg [38:0]  mem [0:2047];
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
            rd_out <= {39{1'bx}};
            for (word = 0; word < 2048; word = word + 1)
                mem[word] <= {39{1'bx}};
        end
    end

endmodule
