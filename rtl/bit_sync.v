// Single-bit synchronizer

module bit_sync (
    input  wire clk,
    input  wire data_in,
    output reg  data_out
);

    reg data_meta;

    always @(posedge clk) begin
        data_meta <= data_in;
        data_out <= data_meta;
    end

endmodule
