// SipHash-1-3 cookie MAC

module siphash_mac (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         in_valid,
    input  wire [63:0]  in_k0,
    input  wire [63:0]  in_k1,
    input  wire [295:0] in_tuple,
    input  wire [15:0]  in_tail,
    output reg          out_valid,
    output reg  [18:0]  out_mac
);

    localparam [63:0] INIT_V0 = 64'h736F6D6570736575;
    localparam [63:0] INIT_V1 = 64'h646F72616E646F6D;
    localparam [63:0] INIT_V2 = 64'h6C7967656E657261;
    localparam [63:0] INIT_V3 = 64'h7465646279746573;
    localparam [7:0]  LENGTH = 8'd39;

    // Pack tuple bytes into little-endian words
    wire [295:0] message_bytes;

    genvar b;
    generate
        for (b = 0; b < 37; b = b + 1) begin : tuple_byte
            assign message_bytes[8*b +: 8] = in_tuple[295-8*b -: 8];
        end
    endgenerate

    wire [63:0] word_0 = message_bytes[63:0];
    wire [63:0] word_1 = message_bytes[127:64];

    // Track each message through cycles 2 to 8
    reg valid_2;
    reg valid_3;
    reg valid_4;
    reg valid_5;
    reg valid_6;
    reg valid_7;
    reg valid_8;

    always @(posedge clk) begin
        if (core_reset) begin
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            valid_8 <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_2 <= in_valid;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
            valid_8 <= valid_7;
            out_valid <= valid_8;
        end
    end

    // Hold the later message words
    // Each register is loaded once per message and read over the next two cycles.
    reg [231:0] early_words;
    reg [103:0] late_words;

    always @(posedge clk) begin
        if (in_valid) begin
            early_words <= message_bytes[295:64];
        end
        if (valid_3) begin
            late_words <= early_words[231:128];
        end
    end

    wire [63:0] early_1 = early_words[63:0];
    wire [63:0] early_2 = early_words[127:64];
    wire [63:0] early_3 = early_words[191:128];
    wire [63:0] late_3 = late_words[63:0];
    wire [63:0] late_4 = {LENGTH, 16'd0, late_words[103:64]};
    wire [63:0] tail_word = {8'd0, in_tail[7:0], in_tail[15:8], 40'd0};

    // Stage 1, cycles 1 and 2
    // Each pass XORs the current word into v0 and the next word into v3 at its output, so no
    // message XOR sits in front of the first add.
    reg [255:0] state_1;
    wire [255:0] round_1_in;
    wire [255:0] round_1_out;
    wire [63:0]  round_1_fold;

    wire [255:0] round_1_init = {in_k1 ^ INIT_V3 ^ word_0, in_k0 ^ INIT_V2, in_k1 ^ INIT_V1, in_k0 ^ INIT_V0};

    // The round-1 input select, one register for each 16 bits
    // With one select register, its buffer tree to the 256 muxes took 167 ps of the round's
    // cycle after placement. Each copy is kept, since synthesis merges equal registers.
    genvar copy;
    generate
        for (copy = 0; copy < 16; copy = copy + 1) begin : g_round_1_select
            reg second_pass;

            (* keep *)
            always @(posedge clk) begin
                if (core_reset) begin
                    second_pass <= 1'b0;
                end else begin
                    second_pass <= in_valid;
                end
            end

            assign round_1_in[16 * copy +: 16] = second_pass ? state_1[16 * copy +: 16] : round_1_init[16 * copy +: 16];
        end
    endgenerate

    siphash_round round_1 (
        .in_v0    (round_1_in[63:0]),
        .in_v1    (round_1_in[127:64]),
        .in_v2    (round_1_in[191:128]),
        .in_v3    (round_1_in[255:192]),
        .out_v0   (round_1_out[63:0]),
        .out_v1   (round_1_out[127:64]),
        .out_v2   (round_1_out[191:128]),
        .out_v3   (round_1_out[255:192]),
        .out_fold (round_1_fold)
    );

    always @(posedge clk) begin
        state_1 <= round_1_out ^ {word_1, 128'd0, word_0};
    end

    // Stages 2 to 4 read only their own register
    // The register takes the previous stage on its second pass and the stage itself otherwise.
    // The stage select thus drives the register input muxes at the end of the cycle, where its
    // buffer tree is off the critical path.
    reg [255:0] state_2;
    reg [255:0] state_3;
    reg [255:0] state_4;
    wire [255:0] round_2_out;
    wire [255:0] round_3_out;
    wire [255:0] round_4_out;
    wire [255:0] round_3_in;
    wire [63:0]  round_2_fold;
    wire [63:0]  round_3_fold;
    wire [63:0]  round_4_fold;

    siphash_round round_2 (
        .in_v0    (state_2[63:0]),
        .in_v1    (state_2[127:64]),
        .in_v2    (state_2[191:128]),
        .in_v3    (state_2[255:192]),
        .out_v0   (round_2_out[63:0]),
        .out_v1   (round_2_out[127:64]),
        .out_v2   (round_2_out[191:128]),
        .out_v3   (round_2_out[255:192]),
        .out_fold (round_2_fold)
    );

    // Add the tail bytes on the first pass of stage 3
    // They arrive only in cycle 5, so they join v3 in front of the adds. They sit in bits
    // 55:40, where the carry path to bit 63 is short.
    wire [63:0] tail_entry = valid_5 ? tail_word : 64'd0;

    assign round_3_in = state_3 ^ {tail_entry, 192'd0};

    siphash_round round_3 (
        .in_v0    (round_3_in[63:0]),
        .in_v1    (round_3_in[127:64]),
        .in_v2    (round_3_in[191:128]),
        .in_v3    (round_3_in[255:192]),
        .out_v0   (round_3_out[63:0]),
        .out_v1   (round_3_out[127:64]),
        .out_v2   (round_3_out[191:128]),
        .out_v3   (round_3_out[255:192]),
        .out_fold (round_3_fold)
    );

    siphash_round round_4 (
        .in_v0    (state_4[63:0]),
        .in_v1    (state_4[127:64]),
        .in_v2    (state_4[191:128]),
        .in_v3    (state_4[255:192]),
        .out_v0   (round_4_out[63:0]),
        .out_v1   (round_4_out[127:64]),
        .out_v2   (round_4_out[191:128]),
        .out_v3   (round_4_out[255:192]),
        .out_fold (round_4_fold)
    );

    // Close the last block and start finalization on the first pass of stage 3
    wire [63:0] last_word = late_4 ^ tail_word;

    always @(posedge clk) begin
        state_2 <= valid_2 ? round_1_out ^ {early_2, 128'd0, early_1} : round_2_out ^ {early_3, 128'd0, early_2};
        state_3 <= valid_4 ? round_2_out ^ {late_4, 128'd0, late_3} : round_3_out ^ {64'd0, 64'hFF, 64'd0, last_word};
        state_4 <= valid_6 ? round_3_out : round_4_out;
        out_mac <= round_4_fold[18:0];
    end

endmodule
