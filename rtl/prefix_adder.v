// Kogge-Stone adder

module prefix_adder (
    input  wire [63:0] a,
    input  wire [63:0] b,
    output wire [63:0] sum
);

    wire [63:0] generate_0 = a & b;
    wire [63:0] propagate_0 = a ^ b;

    // Build the prefix tree, six levels of span 1 to 32
    wire [63:0] group_generate [0:6];
    wire [63:0] group_propagate [0:6];

    assign group_generate[0] = generate_0;
    assign group_propagate[0] = propagate_0;

    genvar level;
    genvar i;
    generate
        for (level = 0; level < 6; level = level + 1) begin : tree
            for (i = 0; i < 64; i = i + 1) begin : node
                if (i >= (1 << level)) begin : merge
                    assign group_generate[level + 1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i - (1 << level)]);
                    assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - (1 << level)];
                end else begin : pass
                    assign group_generate[level + 1][i] = group_generate[level][i];
                    assign group_propagate[level + 1][i] = group_propagate[level][i];
                end
            end
        end
    endgenerate

    assign sum = propagate_0 ^ {group_generate[6][62:0], 1'b0};

endmodule
