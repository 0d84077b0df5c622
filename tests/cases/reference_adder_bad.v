// Wrong reference for the adder proof's own failure: one too many
module reference_adder (
    input  wire [63:0] a,
    input  wire [63:0] b,
    output wire [63:0] sum
);
    assign sum = a + b + 64'd1;
endmodule
