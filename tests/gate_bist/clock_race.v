// Unbalanced clock tree netlist

module clock_race (clk, data_in, enable_in, stage);
    input clk;
    input data_in;
    input [1:0] enable_in;
    output [7:0] stage;

    wire tie_low;
    wire tie_high;
    wire [16:1] clk_buf;
    wire clk_inv;
    wire clk_pair;
    wire enable_qn;
    wire enable2_qn;
    wire gclk;
    wire [6:1] gclk_buf;
    wire gclk2;
    wire [7:0] stage_qn;

    TIELOx1_ASAP7_75t_L tie_lo_cell (.L(tie_low));
    TIEHIx1_ASAP7_75t_L tie_hi_cell (.H(tie_high));

    // Sixteen buffers deep, tapped on the way
    BUFx2_ASAP7_75t_SL clk_buf_1 (.A(clk), .Y(clk_buf[1]));
    BUFx2_ASAP7_75t_SL clk_buf_2 (.A(clk_buf[1]), .Y(clk_buf[2]));
    BUFx2_ASAP7_75t_SL clk_buf_3 (.A(clk_buf[2]), .Y(clk_buf[3]));
    BUFx4_ASAP7_75t_L clk_buf_4 (.A(clk_buf[3]), .Y(clk_buf[4]));
    BUFx2_ASAP7_75t_SL clk_buf_5 (.A(clk_buf[4]), .Y(clk_buf[5]));
    BUFx2_ASAP7_75t_SL clk_buf_6 (.A(clk_buf[5]), .Y(clk_buf[6]));
    BUFx2_ASAP7_75t_R clk_buf_7 (.A(clk_buf[6]), .Y(clk_buf[7]));
    BUFx2_ASAP7_75t_SL clk_buf_8 (.A(clk_buf[7]), .Y(clk_buf[8]));
    BUFx2_ASAP7_75t_SL clk_buf_9 (.A(clk_buf[8]), .Y(clk_buf[9]));
    BUFx2_ASAP7_75t_L clk_buf_10 (.A(clk_buf[9]), .Y(clk_buf[10]));
    BUFx2_ASAP7_75t_SL clk_buf_11 (.A(clk_buf[10]), .Y(clk_buf[11]));
    BUFx2_ASAP7_75t_SL clk_buf_12 (.A(clk_buf[11]), .Y(clk_buf[12]));
    BUFx2_ASAP7_75t_SL clk_buf_13 (.A(clk_buf[12]), .Y(clk_buf[13]));
    BUFx2_ASAP7_75t_R clk_buf_14 (.A(clk_buf[13]), .Y(clk_buf[14]));
    BUFx2_ASAP7_75t_SL clk_buf_15 (.A(clk_buf[14]), .Y(clk_buf[15]));
    BUFx2_ASAP7_75t_SL clk_buf_16 (.A(clk_buf[15]), .Y(clk_buf[16]));

    // Inverter pair off the third buffer
    CKINVDCx5p33_ASAP7_75t_SL clk_inv_1 (.A(clk_buf[3]), .Y(clk_inv));
    CKINVDCx5p33_ASAP7_75t_R clk_inv_2 (.A(clk_inv), .Y(clk_pair));

    // Gated branch with six buffers after the gate
    DFFHQNx1_ASAP7_75t_L enable_flop (.CLK(clk_buf[5]), .D(enable_in[0]), .QN(enable_qn));
    ICGx1_ASAP7_75t_R gate_1 (.CLK(clk_buf[2]), .ENA(enable_qn), .SE(tie_low), .GCLK(gclk));
    BUFx2_ASAP7_75t_SL gclk_buf_1 (.A(gclk), .Y(gclk_buf[1]));
    BUFx2_ASAP7_75t_SL gclk_buf_2 (.A(gclk_buf[1]), .Y(gclk_buf[2]));
    BUFx2_ASAP7_75t_SL gclk_buf_3 (.A(gclk_buf[2]), .Y(gclk_buf[3]));
    BUFx2_ASAP7_75t_SL gclk_buf_4 (.A(gclk_buf[3]), .Y(gclk_buf[4]));
    BUFx2_ASAP7_75t_SL gclk_buf_5 (.A(gclk_buf[4]), .Y(gclk_buf[5]));
    BUFx2_ASAP7_75t_SL gclk_buf_6 (.A(gclk_buf[5]), .Y(gclk_buf[6]));

    // Gate at the root whose enable flop sits at the end of the deep branch
    DFFHQNx1_ASAP7_75t_L enable2_flop (.CLK(clk_buf[16]), .D(enable_in[1]), .QN(enable2_qn));
    ICGx1_ASAP7_75t_R gate_2 (.CLK(clk), .ENA(enable2_qn), .SE(tie_low), .GCLK(gclk2));

    // Shift register across the branches, early to late and late to early
    DFFHQNx1_ASAP7_75t_L stage_0 (.CLK(clk_buf[16]), .D(data_in), .QN(stage_qn[0]));
    DFFHQNx1_ASAP7_75t_L stage_1 (.CLK(clk), .D(stage_qn[0]), .QN(stage_qn[1]));
    DFFHQNx1_ASAP7_75t_SL stage_2 (.CLK(clk_buf[16]), .D(stage_qn[1]), .QN(stage_qn[2]));
    SDFHx1_ASAP7_75t_L stage_3 (.CLK(clk_buf[8]), .D(stage_qn[2]), .SE(tie_low), .SI(stage_qn[0]), .QN(stage_qn[3]));
    DFFHQNx1_ASAP7_75t_SL stage_4 (.CLK(gclk_buf[6]), .D(stage_qn[3]), .QN(stage_qn[4]));
    DFFHQNx2_ASAP7_75t_R stage_5 (.CLK(clk), .D(stage_qn[4]), .QN(stage_qn[5]));
    DFFASRHQNx1_ASAP7_75t_L stage_6 (.CLK(clk_pair), .D(stage_qn[5]), .SETN(tie_high), .RESETN(tie_high), .QN(stage_qn[6]));
    SDFHx1_ASAP7_75t_SL stage_7 (.CLK(gclk2), .D(stage_qn[6]), .SE(tie_low), .SI(stage_qn[1]), .QN(stage_qn[7]));

    assign stage = stage_qn;

endmodule
