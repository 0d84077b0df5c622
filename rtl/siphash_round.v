// SipHash round

module siphash_round (
    input  wire [63:0] in_v0,
    input  wire [63:0] in_v1,
    input  wire [63:0] in_v2,
    input  wire [63:0] in_v3,
    output wire [63:0] out_v0,
    output wire [63:0] out_v1,
    output wire [63:0] out_v2,
    output wire [63:0] out_v3,
    output wire [63:0] out_fold
);

    // First half
    wire [63:0] sum_01;
    wire [63:0] sum_23;

    prefix_adder add_01 (
        .a   (in_v0),
        .b   (in_v1),
        .sum (sum_01)
    );

    prefix_adder add_23 (
        .a   (in_v2),
        .b   (in_v3),
        .sum (sum_23)
    );

    wire [63:0] half_v1 = {in_v1[50:0], in_v1[63:51]} ^ sum_01;
    wire [63:0] half_v3 = {in_v3[47:0], in_v3[63:48]} ^ sum_23;

    // Second half
    wire [63:0] sum_03;
    wire [63:0] sum_21;

    prefix_adder add_03 (
        .a   ({sum_01[31:0], sum_01[63:32]}),
        .b   (half_v3),
        .sum (sum_03)
    );

    prefix_adder add_21 (
        .a   (sum_23),
        .b   (half_v1),
        .sum (sum_21)
    );

    wire [63:0] turn_v1 = {half_v1[46:0], half_v1[63:47]};
    wire [63:0] turn_v3 = {half_v3[42:0], half_v3[63:43]};

    assign out_v0 = sum_03;
    assign out_v1 = turn_v1 ^ sum_21;
    assign out_v2 = {sum_21[31:0], sum_21[63:32]};
    assign out_v3 = turn_v3 ^ sum_03;

    // Fold v0 ^ v1 ^ v2 ^ v3 without the second v0 add
    // sum_03 appears in both out_v0 and out_v3 and cancels, which takes one XOR level
    // off the last cycle of the MAC.
    assign out_fold = turn_v1 ^ turn_v3 ^ sum_21 ^ {sum_21[31:0], sum_21[63:32]};

endmodule
