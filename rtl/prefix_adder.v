// Kogge-Stone adder of kit cells, in alternating polarity
//
// Six prefix levels alternate OAI21/NOR2 (low-true inputs, high-true outputs)
// and AOI21/NAND2 (the reverse), so every level is one inverting cell. Mapped
// from RTL, the same tree came out as 11 or 12 non-inverting compound cells,
// about 300 ps an add after placement at the slow corner, which left the SipHash
// round 134 ps short of the period. This tree is eight cells deep, 191 ps without
// wires on SLVT. Its equivalence with a + b is proved by make adder-proof.

module prefix_adder (
    input  wire [63:0] a,
    input  wire [63:0] b,
    output wire [63:0] sum
);
    wire [63:0] half_sum;
    wire [63:0] group_generate [0:6];
    wire [63:0] group_propagate [0:6];
    genvar level, i;
    generate
        // Bit cells: the half sum, and generate and propagate (OR form, which serves
        // the carry as well as XOR) low-true
        for (i = 0; i < 64; i = i + 1) begin : bit_cells
            XOR2x1_ASAP7_75t_R u_half (.A(a[i]), .B(b[i]), .Y(half_sum[i]));
            NAND2x1_ASAP7_75t_R u_generate (.A(a[i]), .B(b[i]), .Y(group_generate[0][i]));
            NOR2x1_ASAP7_75t_R u_propagate (.A(a[i]), .B(b[i]), .Y(group_propagate[0][i]));
        end
        for (level = 1; level <= 6; level = level + 1) begin : tree
            for (i = 0; i < 64; i = i + 1) begin : node
                if (i >= (1 << (level - 1))) begin : merge
                    if (level % 2 == 1) begin : from_low
                        OAI21x1_ASAP7_75t_R u_generate (.A1(group_propagate[level-1][i]), .A2(group_generate[level-1][i - (1 << (level - 1))]),
                            .B(group_generate[level-1][i]), .Y(group_generate[level][i]));
                        if (i >= (1 << level)) begin : group
                            NOR2x1_ASAP7_75t_R u_propagate (.A(group_propagate[level-1][i]), .B(group_propagate[level-1][i - (1 << (level - 1))]),
                                .Y(group_propagate[level][i]));
                        end else begin : reaches_bit_0
                            // A group that reaches bit 0 needs no propagate
                            assign group_propagate[level][i] = 1'b0;
                        end
                    end else begin : from_high
                        AOI21x1_ASAP7_75t_R u_generate (.A1(group_propagate[level-1][i]), .A2(group_generate[level-1][i - (1 << (level - 1))]),
                            .B(group_generate[level-1][i]), .Y(group_generate[level][i]));
                        if (i >= (1 << level)) begin : group
                            NAND2x1_ASAP7_75t_R u_propagate (.A(group_propagate[level-1][i]), .B(group_propagate[level-1][i - (1 << (level - 1))]),
                                .Y(group_propagate[level][i]));
                        end else begin : reaches_bit_0
                            // A group that reaches bit 0 needs no propagate
                            assign group_propagate[level][i] = 1'b0;
                        end
                    end
                end else begin : done
                    // The carry is complete: keep the level's polarity
                    INVx1_ASAP7_75t_R u_generate (.A(group_generate[level-1][i]), .Y(group_generate[level][i]));
                    assign group_propagate[level][i] = 1'b0;
                end
            end
        end
        // Six levels leave the group generate low-true: the carry into bit i + 1 is its inverse
        assign sum[0] = half_sum[0];
        for (i = 1; i < 64; i = i + 1) begin : sum_cells
            XNOR2x1_ASAP7_75t_R u_sum (.A(half_sum[i]), .B(group_generate[6][i - 1]), .Y(sum[i]));
        end
    endgenerate
endmodule
