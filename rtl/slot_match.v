// Bucket words of the lookups in flight and the fingerprint compare

module slot_match #(
    parameter SLOTS = 4
) (
    input  wire                  clk,
    input  wire                  advance_even,

    input  wire                  capture,
    input  wire [255:0]          read_data_0,
    input  wire [255:0]          read_data_1,

    input  wire [7:0]            c_index,
    input  wire [7:0]            c_alt_index,
    input  wire [19:0]           c_fingerprint,
    input  wire [7:0]            d_index,
    input  wire [7:0]            d_alt_index,
    input  wire [19:0]           d_fingerprint,
    input  wire [7:0]            e_index,
    input  wire [7:0]            e_alt_index,
    input  wire [19:0]           e_fingerprint,

    input  wire [48:0]           queued_0,
    input  wire [48:0]           queued_1,
    input  wire [48:0]           broadcast_0,
    input  wire [48:0]           broadcast_1,
    input  wire [1:0]            broadcast_here,

    output wire [2*SLOTS-1:0]    candidate_mask,
    output wire [22*SLOTS-1:0]   candidate_pointers,

    output wire [255:0]          view_0,
    output wire [255:0]          view_1,
    output wire [6*SLOTS-1:0]    view_flags_0,
    output wire [6*SLOTS-1:0]    view_flags_1,
    output wire [2*SLOTS-1:0]    view_fingerprint_match
);

    localparam KIND_INSERT = 2'd1;

    reg [255:0]       word_5_0;
    reg [255:0]       word_5_1;
    reg [6*SLOTS-1:0] flags_5_0;
    reg [6*SLOTS-1:0] flags_5_1;
    reg [255:0]       word_6_0;
    reg [255:0]       word_6_1;
    reg [6*SLOTS-1:0] flags_6_0;
    reg [6*SLOTS-1:0] flags_6_1;
    reg [255:0]       word_8_0;
    reg [255:0]       word_8_1;
    reg [6*SLOTS-1:0] flags_8_0;
    reg [6*SLOTS-1:0] flags_8_1;

    wire [255:0]       queued_word_0;
    wire [255:0]       queued_word_1;
    wire [6*SLOTS-1:0] queued_flags_0;
    wire [6*SLOTS-1:0] queued_flags_1;
    wire [255:0]       fresh_word_0;
    wire [255:0]       fresh_word_1;
    wire [6*SLOTS-1:0] fresh_flags_0;
    wire [6*SLOTS-1:0] fresh_flags_1;
    wire [255:0]       held_word_5_0;
    wire [255:0]       held_word_5_1;
    wire [6*SLOTS-1:0] held_flags_5_0;
    wire [6*SLOTS-1:0] held_flags_5_1;
    wire [255:0]       held_word_6_0;
    wire [255:0]       held_word_6_1;
    wire [6*SLOTS-1:0] held_flags_6_0;
    wire [6*SLOTS-1:0] held_flags_6_1;

    wire load_next;
    wire broadcast_here_0;
    wire broadcast_here_1;

    assign load_next = advance_even;

    // Bring a fresh read up to date
    // The read cannot see an assignment still waiting for its bank write, so
    // it is applied first, then the assignment broadcast now.
    slot_patch #(.SLOTS(SLOTS)) u_queued_0 (
        .bucket(c_index), .word_in(read_data_0), .flags_in({6*SLOTS{1'b0}}),
        .entry_valid(queued_0[48]), .entry_bucket(queued_0[47:40]), .entry_slot(queued_0[39:37]),
        .entry_value(queued_0[36:5]), .entry_kind(queued_0[4:3]), .entry_history(queued_0[2:0]),
        .word_out(queued_word_0), .flags_out(queued_flags_0)
    );

    slot_patch #(.SLOTS(SLOTS)) u_fresh_0 (
        .bucket(c_index), .word_in(queued_word_0), .flags_in(queued_flags_0),
        .entry_valid(broadcast_0[48]), .entry_bucket(broadcast_0[47:40]), .entry_slot(broadcast_0[39:37]),
        .entry_value(broadcast_0[36:5]), .entry_kind(broadcast_0[4:3]), .entry_history(broadcast_0[2:0]),
        .word_out(fresh_word_0), .flags_out(fresh_flags_0)
    );

    slot_patch #(.SLOTS(SLOTS)) u_queued_1 (
        .bucket(c_alt_index), .word_in(read_data_1), .flags_in({6*SLOTS{1'b0}}),
        .entry_valid(queued_1[48]), .entry_bucket(queued_1[47:40]), .entry_slot(queued_1[39:37]),
        .entry_value(queued_1[36:5]), .entry_kind(queued_1[4:3]), .entry_history(queued_1[2:0]),
        .word_out(queued_word_1), .flags_out(queued_flags_1)
    );

    slot_patch #(.SLOTS(SLOTS)) u_fresh_1 (
        .bucket(c_alt_index), .word_in(queued_word_1), .flags_in(queued_flags_1),
        .entry_valid(broadcast_1[48]), .entry_bucket(broadcast_1[47:40]), .entry_slot(broadcast_1[39:37]),
        .entry_value(broadcast_1[36:5]), .entry_kind(broadcast_1[4:3]), .entry_history(broadcast_1[2:0]),
        .word_out(fresh_word_1), .flags_out(fresh_flags_1)
    );

    // Keep each held word up to date with the broadcast
    slot_patch #(.SLOTS(SLOTS)) u_held_5_0 (
        .bucket(c_index), .word_in(word_5_0), .flags_in(flags_5_0),
        .entry_valid(broadcast_0[48]), .entry_bucket(broadcast_0[47:40]), .entry_slot(broadcast_0[39:37]),
        .entry_value(broadcast_0[36:5]), .entry_kind(broadcast_0[4:3]), .entry_history(broadcast_0[2:0]),
        .word_out(held_word_5_0), .flags_out(held_flags_5_0)
    );

    slot_patch #(.SLOTS(SLOTS)) u_held_5_1 (
        .bucket(c_alt_index), .word_in(word_5_1), .flags_in(flags_5_1),
        .entry_valid(broadcast_1[48]), .entry_bucket(broadcast_1[47:40]), .entry_slot(broadcast_1[39:37]),
        .entry_value(broadcast_1[36:5]), .entry_kind(broadcast_1[4:3]), .entry_history(broadcast_1[2:0]),
        .word_out(held_word_5_1), .flags_out(held_flags_5_1)
    );

    slot_patch #(.SLOTS(SLOTS)) u_held_6_0 (
        .bucket(d_index), .word_in(word_6_0), .flags_in(flags_6_0),
        .entry_valid(broadcast_0[48]), .entry_bucket(broadcast_0[47:40]), .entry_slot(broadcast_0[39:37]),
        .entry_value(broadcast_0[36:5]), .entry_kind(broadcast_0[4:3]), .entry_history(broadcast_0[2:0]),
        .word_out(held_word_6_0), .flags_out(held_flags_6_0)
    );

    slot_patch #(.SLOTS(SLOTS)) u_held_6_1 (
        .bucket(d_alt_index), .word_in(word_6_1), .flags_in(flags_6_1),
        .entry_valid(broadcast_1[48]), .entry_bucket(broadcast_1[47:40]), .entry_slot(broadcast_1[39:37]),
        .entry_value(broadcast_1[36:5]), .entry_kind(broadcast_1[4:3]), .entry_history(broadcast_1[2:0]),
        .word_out(held_word_6_1), .flags_out(held_flags_6_1)
    );

    // The bucket compare for stage E was made when the broadcast was formed
    slot_patch #(.SLOTS(SLOTS)) u_held_8_0 (
        .bucket(e_index), .word_in(word_8_0), .flags_in(flags_8_0),
        .entry_valid(broadcast_here_0), .entry_bucket(e_index), .entry_slot(broadcast_0[39:37]),
        .entry_value(broadcast_0[36:5]), .entry_kind(broadcast_0[4:3]), .entry_history(broadcast_0[2:0]),
        .word_out(view_0), .flags_out(view_flags_0)
    );

    slot_patch #(.SLOTS(SLOTS)) u_held_8_1 (
        .bucket(e_alt_index), .word_in(word_8_1), .flags_in(flags_8_1),
        .entry_valid(broadcast_here_1), .entry_bucket(e_alt_index), .entry_slot(broadcast_1[39:37]),
        .entry_value(broadcast_1[36:5]), .entry_kind(broadcast_1[4:3]), .entry_history(broadcast_1[2:0]),
        .word_out(view_1), .flags_out(view_flags_1)
    );

    // Cycle 4 capture, cycle 5 hold
    always @(posedge clk) begin
        if (capture) begin
            word_5_0 <= fresh_word_0;
            word_5_1 <= fresh_word_1;
            flags_5_0 <= fresh_flags_0;
            flags_5_1 <= fresh_flags_1;
        end else begin
            word_5_0 <= held_word_5_0;
            word_5_1 <= held_word_5_1;
            flags_5_0 <= held_flags_5_0;
            flags_5_1 <= held_flags_5_1;
        end
    end

    // Cycles 6 and 7
    always @(posedge clk) begin
        if (load_next) begin
            word_6_0 <= held_word_5_0;
            word_6_1 <= held_word_5_1;
            flags_6_0 <= held_flags_5_0;
            flags_6_1 <= held_flags_5_1;
        end else begin
            word_6_0 <= held_word_6_0;
            word_6_1 <= held_word_6_1;
            flags_6_0 <= held_flags_6_0;
            flags_6_1 <= held_flags_6_1;
        end
    end

    // Cycles 8 and 9
    always @(posedge clk) begin
        if (load_next) begin
            word_8_0 <= held_word_6_0;
            word_8_1 <= held_word_6_1;
            flags_8_0 <= held_flags_6_0;
            flags_8_1 <= held_flags_6_1;
        end else begin
            word_8_0 <= view_0;
            word_8_1 <= view_1;
            flags_8_0 <= view_flags_0;
            flags_8_1 <= view_flags_1;
        end
    end

    // Fingerprint compare of the held words, one cycle ahead
    // The compare for cycle 9 is registered with the word in cycle 8, and
    // only a slot that the broadcast of cycle 9 names is compared again, so
    // the decision inputs do not wait for a 20-bit compare behind the patch.
    reg  [2*SLOTS-1:0] equal_8;
    wire [2*SLOTS-1:0] equal_next;
    wire               broadcast_equal_0;
    wire               broadcast_equal_1;

    assign broadcast_equal_0 = (broadcast_0[35:16] == e_fingerprint);
    assign broadcast_equal_1 = (broadcast_1[35:16] == e_fingerprint);
    assign broadcast_here_0 = broadcast_0[48] & broadcast_here[0];
    assign broadcast_here_1 = broadcast_1[48] & broadcast_here[1];

    genvar t;
    generate
        for (t = 0; t < SLOTS; t = t + 1) begin : held_compare
            assign equal_next[t] = load_next ? (held_word_6_0[32*t+30:32*t+11] == d_fingerprint)
                                             : (view_0[32*t+30:32*t+11] == e_fingerprint);
            assign equal_next[SLOTS+t] = load_next ? (held_word_6_1[32*t+30:32*t+11] == d_fingerprint)
                                                   : (view_1[32*t+30:32*t+11] == e_fingerprint);
            assign view_fingerprint_match[t] = (broadcast_here_0 & (broadcast_0[39:37] == t)) ? broadcast_equal_0 : equal_8[t];
            assign view_fingerprint_match[SLOTS+t] = (broadcast_here_1 & (broadcast_1[39:37] == t)) ? broadcast_equal_1 : equal_8[SLOTS+t];
        end
    endgenerate

    always @(posedge clk) begin
        equal_8 <= equal_next;
    end

    // Fingerprint compare in cycle 5
    // A slot set by an insert after the read is settled by the full-key check
    // against the insert history, so it is no candidate.
    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : compare
            assign candidate_mask[s] = word_5_0[32*s+31] & (word_5_0[32*s+30:32*s+11] == c_fingerprint)
                                     & ~(flags_5_0[6*s] & (flags_5_0[6*s+2:6*s+1] == KIND_INSERT));
            assign candidate_mask[SLOTS+s] = word_5_1[32*s+31] & (word_5_1[32*s+30:32*s+11] == c_fingerprint)
                                           & ~(flags_5_1[6*s] & (flags_5_1[6*s+2:6*s+1] == KIND_INSERT));
            assign candidate_pointers[11*s+10:11*s] = word_5_0[32*s+10:32*s];
            assign candidate_pointers[11*(SLOTS+s)+10:11*(SLOTS+s)] = word_5_1[32*s+10:32*s];
        end
    endgenerate

endmodule
