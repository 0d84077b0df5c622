// Age scrubber

module age_scrubber #(
    parameter SLOTS = 4
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                odd,
    input  wire                enable,
    input  wire [9:0]          age_limit,
    input  wire [9:0]          age_time,

    output wire                bank_request,
    output wire                bank_select,
    output wire [7:0]          bank_bucket,
    input  wire                bank_grant,
    input  wire [255:0]        read_data_0,
    input  wire [255:0]        read_data_1,
    input  wire [48:0]         queued_0,
    input  wire [48:0]         queued_1,
    input  wire [48:0]         broadcast_0,
    input  wire [48:0]         broadcast_1,

    output wire                key_request,
    output wire [10:0]         key_pointer,
    input  wire                key_grant,
    input  wire                key_valid,
    input  wire [9:0]          key_time,

    input  wire                renew_valid,
    input  wire [10:0]         renew_pointer,

    output wire                offer_valid,
    output wire                offer_bank,
    output wire [7:0]          offer_bucket,
    output wire [2:0]          offer_slot,
    output wire [10:0]         offer_pointer,
    output wire [255:0]        offer_word,
    input  wire                offer_taken,

    output wire                idle
);

    localparam STATE_IDLE  = 3'd0;
    localparam STATE_READ  = 3'd1;
    localparam STATE_WAIT  = 3'd2;
    localparam STATE_TIMES = 3'd3;
    localparam STATE_HAND  = 3'd4;

    // The walk reads a bucket and the insert times of its entries while the
    // offer stage reclaims the expired entries of an earlier bucket, so the
    // reads and time reads of the walk overlap the reclaims.

    reg [2:0]         state;
    reg [1:0]         wait_count;
    reg [8:0]         position;
    reg [255:0]       word;
    reg [6*SLOTS-1:0] flags;
    reg [SLOTS-1:0]   unread;
    reg [SLOTS-1:0]   expired;
    reg [SLOTS-1:0]   renewed;
    reg [SLOTS-1:0]   key_access;
    reg [SLOTS-1:0]   key_data;

    wire [255:0]       patched_word;
    wire [6*SLOTS-1:0] patched_flags;
    wire [255:0]       queued_word;
    wire [6*SLOTS-1:0] queued_flags;
    wire [255:0]       fresh_word;
    wire [6*SLOTS-1:0] fresh_flags;
    wire [255:0]       read_word;
    wire [48:0]        queued;
    wire [48:0]        broadcast;
    wire [SLOTS-1:0]   valid;
    wire [SLOTS-1:0]   changed;
    wire [SLOTS-1:0]   renew_hit;
    wire [SLOTS-1:0]   next_read;
    wire [SLOTS-1:0]   ready;
    wire [SLOTS-1:0]   first_ready;
    wire [10:0]        read_pointer;
    wire [10:0]        ready_pointer;
    wire [2:0]         ready_index;
    wire [9:0]         age;
    wire [SLOTS-1:0]   fresh_unread;
    wire               times_done;
    wire               handover;
    wire               bucket_done;

    // Offer stage
    reg [255:0]       held_word;
    reg [6*SLOTS-1:0] held_flags;
    reg [SLOTS-1:0]   held_expired;
    reg [SLOTS-1:0]   held_renewed;
    reg               held_bank;
    reg [7:0]         held_bucket;

    wire [255:0]       held_patched_word;
    wire [6*SLOTS-1:0] held_patched_flags;
    wire [48:0]        held_broadcast;
    wire [SLOTS-1:0]   held_valid;
    wire [SLOTS-1:0]   held_changed;
    wire [SLOTS-1:0]   held_renew_hit;
    wire [SLOTS-1:0]   held_ready;
    wire [SLOTS-1:0]   held_first;
    wire [10:0]        held_pointer;
    wire [2:0]         held_index;

    assign bank_select = position[0];
    assign bank_bucket = position[8:1];
    // The bank of the bucket in work is kept in its own register, which steers
    // the wide read and patch selects
    reg read_bank;

    always @(posedge clk) begin
        if (bank_grant) begin
            read_bank <= position[0];
        end
    end

    assign read_word = read_bank ? read_data_1 : read_data_0;
    assign queued = read_bank ? queued_1 : queued_0;
    assign broadcast = read_bank ? broadcast_1 : broadcast_0;
    assign held_broadcast = held_bank ? broadcast_1 : broadcast_0;

    // Keep both buckets up to date
    slot_patch #(.SLOTS(SLOTS)) u_held (
        .bucket(bank_bucket), .word_in(word), .flags_in(flags),
        .entry_valid(broadcast[48]), .entry_bucket(broadcast[47:40]), .entry_slot(broadcast[39:37]),
        .entry_value(broadcast[36:5]), .entry_kind(broadcast[4:3]), .entry_history(broadcast[2:0]),
        .word_out(patched_word), .flags_out(patched_flags)
    );

    slot_patch #(.SLOTS(SLOTS)) u_offered (
        .bucket(held_bucket), .word_in(held_word), .flags_in(held_flags),
        .entry_valid(held_broadcast[48]), .entry_bucket(held_broadcast[47:40]), .entry_slot(held_broadcast[39:37]),
        .entry_value(held_broadcast[36:5]), .entry_kind(held_broadcast[4:3]), .entry_history(held_broadcast[2:0]),
        .word_out(held_patched_word), .flags_out(held_patched_flags)
    );

    // Apply the waiting write and the broadcast to a fresh read
    slot_patch #(.SLOTS(SLOTS)) u_queued (
        .bucket(bank_bucket), .word_in(read_word), .flags_in({6*SLOTS{1'b0}}),
        .entry_valid(queued[48]), .entry_bucket(queued[47:40]), .entry_slot(queued[39:37]),
        .entry_value(queued[36:5]), .entry_kind(queued[4:3]), .entry_history(queued[2:0]),
        .word_out(queued_word), .flags_out(queued_flags)
    );

    slot_patch #(.SLOTS(SLOTS)) u_fresh (
        .bucket(bank_bucket), .word_in(queued_word), .flags_in(queued_flags),
        .entry_valid(broadcast[48]), .entry_bucket(broadcast[47:40]), .entry_slot(broadcast[39:37]),
        .entry_value(broadcast[36:5]), .entry_kind(broadcast[4:3]), .entry_history(broadcast[2:0]),
        .word_out(fresh_word), .flags_out(fresh_flags)
    );

    genvar s;
    generate
        wire [10:0] read_pick [0:SLOTS];
        wire [10:0] ready_pick [0:SLOTS];
        wire [2:0]  index_pick [0:SLOTS];
        wire [10:0] held_pick [0:SLOTS];
        wire [2:0]  held_index_pick [0:SLOTS];
        assign read_pick[0] = 11'd0;
        assign ready_pick[0] = 11'd0;
        assign index_pick[0] = 3'd0;
        assign held_pick[0] = 11'd0;
        assign held_index_pick[0] = 3'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin : slot
            assign valid[s] = word[32*s+31];
            assign changed[s] = flags[6*s];
            assign renew_hit[s] = renew_valid & (word[32*s+10:32*s] == renew_pointer);
            assign read_pick[s+1] = read_pick[s] | (next_read[s] ? word[32*s+10:32*s] : 11'd0);
            assign ready_pick[s+1] = ready_pick[s] | (first_ready[s] ? word[32*s+10:32*s] : 11'd0);
            assign index_pick[s+1] = index_pick[s] | (first_ready[s] ? s : 3'd0);

            assign held_valid[s] = held_word[32*s+31];
            assign held_changed[s] = held_flags[6*s];
            assign held_renew_hit[s] = renew_valid & (held_word[32*s+10:32*s] == renew_pointer);
            assign held_pick[s+1] = held_pick[s] | (held_first[s] ? held_word[32*s+10:32*s] : 11'd0);
            assign held_index_pick[s+1] = held_index_pick[s] | (held_first[s] ? s : 3'd0);
        end
        assign read_pointer = read_pick[SLOTS];
        assign ready_pointer = ready_pick[SLOTS];
        assign ready_index = index_pick[SLOTS];
        assign held_pointer = held_pick[SLOTS];
        assign held_index = held_index_pick[SLOTS];
    endgenerate

    // Insert times are read one slot per granted cycle, two in flight at most
    assign next_read = unread & ~(unread - 1'b1);
    assign key_request = (state == STATE_TIMES) & (unread != 0) & enable;
    assign key_pointer = read_pointer;
    assign age = age_time - key_time;

    // Expired entries that nothing has changed or renewed since the read
    assign ready = expired & valid & ~changed & ~renewed & ~renew_hit;
    assign first_ready = ready & ~(ready - 1'b1);
    assign held_ready = held_expired & held_valid & ~held_changed & ~held_renewed & ~held_renew_hit;
    assign held_first = held_ready & ~(held_ready - 1'b1);

    // Offer expired entries of the held bucket
    // The offer is picked in the odd cycle before the even cycle of the
    // decision. In that cycle only its own slot is checked again, against the
    // flags and a renewal decided in the odd cycle. A bucket handed over in
    // the odd cycle is picked from at once, so its first offer follows the
    // last one of the bucket before without a gap.
    reg        offer_ready;
    reg [2:0]        offer_index;
    reg [SLOTS-1:0]  offer_select;
    reg [10:0]       offer_entry;

    always @(posedge clk) begin
        if (core_reset) begin
            offer_ready <= 1'b0;
        end else begin
            offer_ready <= odd & (handover ? (ready != 0) : (held_ready != 0));
        end
        offer_index <= handover ? ready_index : held_index;
        offer_select <= handover ? first_ready : held_first;
        offer_entry <= handover ? ready_pointer : held_pointer;
    end

    assign offer_valid = enable & offer_ready
                         & ((offer_select & held_expired & ~held_changed & ~held_renewed) != 0)
                         & ~(renew_valid & (renew_pointer == offer_entry));
    assign offer_bank = held_bank;
    assign offer_bucket = held_bucket;
    assign offer_slot = offer_index;
    assign offer_pointer = offer_entry;
    assign offer_word = held_word;

    // A bucket with an expired entry waits until the offer stage is empty
    assign times_done = (unread == 0) & (key_access == 0) & (key_data == 0);
    assign handover = (state == STATE_HAND) & (ready != 0) & (held_ready == 0) & ~offer_ready;

    // An empty bucket is left right after its read, so an idle walk reads
    // one bucket every four cycles.
    assign fresh_unread = slot_valid(fresh_word) & ~changed_bits(fresh_flags);
    assign bucket_done = ((state == STATE_WAIT) & (wait_count == 2'd1) & (fresh_unread == 0))
                       | ((state == STATE_TIMES) & times_done & (ready == 0))
                       | ((state == STATE_HAND) & ((ready == 0) | handover));
    assign bank_request = (state == STATE_READ) & enable;
    assign idle = (state == STATE_IDLE);

    always @(posedge clk) begin
        if (core_reset | ~enable) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    state <= STATE_READ;
                end
                STATE_READ: begin
                    if (bank_grant) begin
                        state <= STATE_WAIT;
                        wait_count <= 2'd0;
                    end
                end
                STATE_WAIT: begin
                    wait_count <= wait_count + 1'b1;
                    if (wait_count == 2'd1) begin
                        state <= (fresh_unread == 0) ? STATE_READ : STATE_TIMES;
                    end
                end
                STATE_TIMES: begin
                    if (times_done) begin
                        state <= (ready == 0) ? STATE_READ : STATE_HAND;
                    end
                end
                default: begin
                    if (bucket_done) begin
                        state <= STATE_READ;
                    end
                end
            endcase
        end
    end

    // Walk both banks of each bucket in turn
    always @(posedge clk) begin
        if (core_reset) begin
            position <= 9'd0;
        end else if (bucket_done & enable) begin
            position <= position + 1'b1;
        end
    end

    // Bucket word, captured two cycles after the grant
    always @(posedge clk) begin
        if ((state == STATE_WAIT) & (wait_count == 2'd1)) begin
            word <= fresh_word;
            flags <= fresh_flags;
        end else begin
            word <= patched_word;
            flags <= patched_flags;
        end
    end

    // Slots of the time reads in flight
    always @(posedge clk) begin
        if (core_reset | ~enable) begin
            key_access <= {SLOTS{1'b0}};
            key_data <= {SLOTS{1'b0}};
        end else begin
            key_access <= key_grant ? next_read : {SLOTS{1'b0}};
            key_data <= key_access;
        end
    end

    // Per-slot progress
    always @(posedge clk) begin
        if ((state == STATE_WAIT) & (wait_count == 2'd1)) begin
            unread <= fresh_unread;
            expired <= {SLOTS{1'b0}};
            renewed <= {SLOTS{1'b0}};
        end else begin
            if (key_grant) begin
                unread <= unread & ~next_read;
            end
            if (key_valid & (age >= age_limit)) begin
                expired <= expired | key_data;
            end
            renewed <= renewed | (renew_hit & valid);
        end
    end

    // Offer stage: take the bucket over, then clear each entry as it is taken
    always @(posedge clk) begin
        if (handover) begin
            held_word <= patched_word;
            held_flags <= patched_flags;
            held_renewed <= renewed | (renew_hit & valid);
            held_bank <= read_bank;
            held_bucket <= bank_bucket;
        end else begin
            held_word <= held_patched_word;
            held_flags <= held_patched_flags;
            held_renewed <= held_renewed | (held_renew_hit & held_valid);
        end
    end

    always @(posedge clk) begin
        if (core_reset | ~enable) begin
            held_expired <= {SLOTS{1'b0}};
        end else if (handover) begin
            held_expired <= expired;
        end else if (offer_taken) begin
            held_expired <= held_expired & ~offer_select;
        end
    end

    function [SLOTS-1:0] slot_valid;
        input [255:0] bucket_word;
        integer i;
        begin
            for (i = 0; i < SLOTS; i = i + 1) begin
                slot_valid[i] = bucket_word[32*i+31];
            end
        end
    endfunction

    function [SLOTS-1:0] changed_bits;
        input [6*SLOTS-1:0] slot_flags;
        integer i;
        begin
            for (i = 0; i < SLOTS; i = i + 1) begin
                changed_bits[i] = slot_flags[6*i];
            end
        end
    endfunction

endmodule
