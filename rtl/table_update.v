// Decision stage and table updates

module table_update #(
    parameter SLOTS = 4,
    parameter HISTORY = 5
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                odd,
    input  wire                advance,
    input  wire                advance_even,

    input  wire                c_valid,
    input  wire                d_valid,
    input  wire [7:0]          d_index,
    input  wire [7:0]          d_alt_index,
    input  wire                e_valid,
    input  wire [295:0]        e_tuple,
    input  wire [1:0]          e_class,
    input  wire [15:0]         e_tag,
    input  wire [7:0]          e_index,
    input  wire [7:0]          e_alt_index,
    input  wire [19:0]         e_fingerprint,
    input  wire [5:0]          e_table_backend,
    input  wire [255:0]        view_0,
    input  wire [255:0]        view_1,
    input  wire [6*SLOTS-1:0]  view_flags_0,
    input  wire [6*SLOTS-1:0]  view_flags_1,
    input  wire [2*SLOTS-1:0]  view_fingerprint_match,
    input  wire [2*SLOTS-1:0]  key_mask,
    input  wire [10:0]         key_pointer,
    input  wire [5:0]          key_backend,
    input  wire [9:0]          key_time,
    input  wire [31:0]         cookie,
    input  wire                cookie_ok,
    input  wire [5:0]          cookie_backend,

    input  wire [11:0]         threshold,
    input  wire [9:0]          age_limit,
    input  wire [9:0]          age_time,

    output reg                 decision_hold,

    output wire                write_capture,
    output wire                write_commit,
    output wire                write_all,
    output wire [10:0]         write_pointer,
    output wire [295:0]        write_tuple,
    output wire [5:0]          write_backend,
    output wire [9:0]          write_time,

    input  wire                free_available_next,
    input  wire [10:0]         free_head,
    output wire                free_pop,
    output wire                free_handover,
    output wire [10:0]         free_handover_pointer,
    input  wire                free_handover_room,
    input  wire                free_spare,
    output reg  [1:0]          release_valid,
    output reg  [10:0]         release_pointer_0,
    output reg  [10:0]         release_pointer_1,

    output wire [1:0]          update_enable,
    output wire [1:0]          update_write,
    output wire [7:0]          update_address_0,
    output wire [7:0]          update_address_1,
    output wire [255:0]        write_data_0,
    output wire [255:0]        write_data_1,
    input  wire [255:0]        read_data_1,
    output wire [48:0]         queued_0,
    output wire [48:0]         queued_1,
    output reg  [48:0]         broadcast_0,
    output reg  [48:0]         broadcast_1,
    output reg  [1:0]          broadcast_here,

    input  wire                scrub_bank_request,
    input  wire                scrub_bank_select,
    input  wire [7:0]          scrub_bank_bucket,
    output wire                scrub_bank_grant,
    input  wire                scrub_offer_valid,
    input  wire                scrub_offer_bank,
    input  wire [7:0]          scrub_offer_bucket,
    input  wire [2:0]          scrub_offer_slot,
    input  wire [10:0]         scrub_offer_pointer,
    input  wire [255:0]        scrub_offer_word,
    output wire                scrub_offer_taken,
    output reg                 renew_valid,
    output reg  [10:0]         renew_pointer,

    output reg                 result_write,
    output reg                 result_hit,
    output reg  [2:0]          result_action,
    output reg  [5:0]          result_backend,
    output reg  [31:0]         result_cookie,
    output reg  [15:0]         result_tag,

    output reg                 count_hit,
    output reg                 count_insert,
    output reg                 count_cookie_issued,
    output reg                 count_cookie_accepted,
    output reg                 count_cookie_rejected,
    output reg                 count_delete,
    output reg                 count_reclaim,
    output reg                 count_relocation,
    output reg                 count_miss,
    output reg  [11:0]         occupancy,

    input  wire                clear_request,
    input  wire                lookups_busy,
    output reg                 clear_active,
    output reg  [7:0]          clear_address,
    output wire                free_clear,
    input  wire                free_clear_busy,
    output wire                clear_running,
    output wire                idle
);

    localparam CLASS_SYN   = 2'd1;
    localparam CLASS_ACK   = 2'd2;
    localparam CLASS_RST   = 2'd3;

    localparam KIND_CLEAR  = 2'd0;
    localparam KIND_INSERT = 2'd1;
    localparam KIND_MOVE   = 2'd2;

    localparam ACTION_MISS     = 3'd0;
    localparam ACTION_HIT      = 3'd1;
    localparam ACTION_INSERT   = 3'd2;
    localparam ACTION_ISSUED   = 3'd3;
    localparam ACTION_ACCEPTED = 3'd4;
    localparam ACTION_REJECTED = 3'd5;
    localparam ACTION_DELETE   = 3'd6;

    localparam RELOCATION_IDLE  = 2'd0;
    localparam RELOCATION_READ  = 2'd1;
    localparam RELOCATION_WAIT  = 2'd2;
    localparam RELOCATION_READY = 2'd3;

    localparam integer LAST_SLOT = SLOTS - 1;

    integer k;
    integer b;
    integer h;
    integer g;
    genvar s;

    reg [1:0]         relocation_state;
    reg [31:0]        victim;
    reg [7:0]         relocation_bucket_0;
    reg [7:0]         relocation_bucket_1;
    reg [255:0]       relocation_word_0;
    reg [6*SLOTS-1:0] relocation_flags_0;
    reg [255:0]       relocation_word_1;
    reg [6*SLOTS-1:0] relocation_flags_1;
    reg [1:0]         relocation_wait;

    reg                 f_valid;
    reg [295:0]         f_tuple;
    reg [1:0]           f_class;
    reg [15:0]          f_tag;
    reg [7:0]           f_index;
    reg [7:0]           f_alt_index;
    reg [19:0]          f_fingerprint;
    reg [5:0]           f_table_backend;
    reg [31:0]          f_cookie;
    reg                 f_cookie_ok;
    reg [5:0]           f_cookie_backend;
    reg [255:0]         f_view_0;
    reg [255:0]         f_view_1;
    reg                 f_key_hit;
    reg                 f_late_hit;
    reg [2*SLOTS-1:0]   f_location;
    reg [10:0]          f_key_pointer;
    reg [10:0]          f_late_pointer;
    reg [5:0]           f_key_backend;
    reg                 f_key_renew;
    reg [HISTORY-1:0]   f_late_history;
    reg [SLOTS-1:0]     f_free_0;
    reg [SLOTS-1:0]     f_free_1;
    reg                 f_full_0;
    reg                 f_full_1;
    reg                 f_might_insert;
    reg                 f_cookie_insert;

    wire load_f;
    wire decide;
    wire e_insert_class;
    wire e_cookie_insert;
    wire do_insert;
    reg  threshold_room;

    // ------------------------------------------------------------------
    // Slot fields of the view in cycle 9
    // ------------------------------------------------------------------

    wire [2*SLOTS-1:0] slot_valid;
    wire [2*SLOTS-1:0] slot_changed;
    wire [2*SLOTS-1:0] slot_inserted;
    wire [2*SLOTS-1:0] slot_moved;
    wire [2*SLOTS-1:0] slot_fingerprint_match;
    wire [2*SLOTS-1:0] slot_pointer_match;
    wire [3*2*SLOTS-1:0] slot_history;

    generate
        for (s = 0; s < 2*SLOTS; s = s + 1) begin : view_slot
            wire [31:0] value;
            wire [5:0]  flags;
            if (s < SLOTS) begin : low
                assign value = view_0[32*s+31:32*s];
                assign flags = view_flags_0[6*s+5:6*s];
            end else begin : high
                assign value = view_1[32*(s-SLOTS)+31:32*(s-SLOTS)];
                assign flags = view_flags_1[6*(s-SLOTS)+5:6*(s-SLOTS)];
            end
            assign slot_valid[s] = value[31];
            assign slot_changed[s] = flags[0];
            assign slot_inserted[s] = flags[0] & (flags[2:1] == KIND_INSERT);
            assign slot_moved[s] = flags[0] & (flags[2:1] == KIND_MOVE);
            assign slot_fingerprint_match[s] = view_fingerprint_match[s];
            assign slot_pointer_match[s] = (value[10:0] == key_pointer);
            assign slot_history[3*s+2:3*s] = flags[5:3];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Insert history
    // ------------------------------------------------------------------

    reg [HISTORY-1:0] history_valid;
    reg [HISTORY-1:0] history_written;
    reg [3:0]         history_readers [0:HISTORY-1];
    reg [295:0]       history_tuple [0:HISTORY-1];
    reg [5:0]         history_backend [0:HISTORY-1];
    reg [9:0]         history_time [0:HISTORY-1];

    wire [HISTORY-1:0] history_match;
    wire [HISTORY-1:0] history_renew;
    wire [HISTORY-1:0] history_free;
    wire [HISTORY-1:0] history_next;
    wire [9:0]         renew_age;
    wire               previous_match;

    assign renew_age = {1'b0, age_limit[9:1]};

    // The full-key compares against the history are made while the lookup
    // is in cycle 8 and registered. The insert decided in that same cycle is
    // covered by a compare with the tuple of the deciding lookup.
    generate
        for (s = 0; s < HISTORY; s = s + 1) begin : history_slot
            wire [9:0] age;
            assign age = age_time - history_time[s];
            assign history_match[s] = history_valid[s] & (history_tuple[s] == e_tuple);
            assign history_renew[s] = (age_limit != 10'd0) & (age >= renew_age);
        end
    endgenerate

    assign previous_match = f_valid & (f_tuple == e_tuple);

    assign history_free = ~history_valid;
    assign history_next = history_free & ~(history_free - 1'b1);

    // ------------------------------------------------------------------
    // Cycle 9: hit from the key store, candidates for a late insert,
    // free slots and the relocation victim
    // ------------------------------------------------------------------

    wire [2*SLOTS-1:0] kept;
    wire [2*SLOTS-1:0] moved;
    wire [2*SLOTS-1:0] key_hit_slots;
    wire [2*SLOTS-1:0] late_inserts;
    wire [SLOTS-1:0]   empty_0;
    wire [SLOTS-1:0]   empty_1;
    wire [9:0]         key_age;
    wire               key_renew;
    wire               key_hit;

    assign kept = key_mask & ~slot_changed;
    assign moved = slot_moved & slot_valid & slot_pointer_match & {2*SLOTS{key_mask != 0}};
    // A flow has one slot, so at most one slot is kept or moved and no
    // priority is needed between them.
    assign key_hit_slots = kept | moved;
    assign key_hit = (key_hit_slots != 0);
    assign late_inserts = slot_inserted & slot_valid & slot_fingerprint_match;
    assign empty_0 = ~slot_valid[SLOTS-1:0];
    assign empty_1 = ~slot_valid[2*SLOTS-1:SLOTS];
    assign key_age = age_time - key_time;
    assign key_renew = (age_limit != 10'd0) & (key_age >= renew_age);

    // A flow inserted after this lookup read its buckets is found by the
    // full-key compare against the insert history.
    reg  [HISTORY-1:0] match_early;
    reg                previous_early;
    reg  [HISTORY-1:0] allocated;
    wire [HISTORY-1:0] match_now;
    wire [2*SLOTS-1:0] late_hits;
    wire [HISTORY-1:0] late_history;
    wire               late_hit;
    wire               late_renew;
    wire               hit_now;
    reg  [5:0]         late_backend;

    always @(posedge clk) begin
        match_early <= history_match;
        previous_early <= previous_match;
        allocated <= (decide & do_insert) ? history_next : {HISTORY{1'b0}};
    end

    assign match_now = (match_early & ~allocated) | (allocated & {HISTORY{previous_early}});

    generate
        wire [HISTORY-1:0] history_pick [0:2*SLOTS];
        assign history_pick[0] = {HISTORY{1'b0}};
        for (s = 0; s < 2*SLOTS; s = s + 1) begin : late
            wire [2:0]  index;
            assign index = slot_history[3*s+2:3*s];
            assign late_hits[s] = late_inserts[s] & match_now[index];
            assign history_pick[s+1] = history_pick[s] | (late_hits[s] ? ({{(HISTORY-1){1'b0}}, 1'b1} << index) : {HISTORY{1'b0}});
        end
        assign late_history = history_pick[2*SLOTS];
    endgenerate

    // Backend and renewal of a late-insert hit are read in cycle 10
    always @(*) begin
        late_backend = 6'd0;
        for (g = 0; g < HISTORY; g = g + 1) begin
            if (f_late_history[g]) begin
                late_backend = late_backend | history_backend[g];
            end
        end
    end

    assign late_hit = (late_hits != 0);
    // The renewal test of each slot is registered, so in cycle 10 it covers
    // every slot filled up to cycle 9.
    reg  [HISTORY-1:0] renew_early;

    always @(posedge clk) begin
        renew_early <= history_renew;
    end

    assign late_renew = ((f_late_history & renew_early) != 0);
    assign hit_now = key_hit | late_hit;

    // Pointer of a late-insert hit, read from its slot
    wire [10:0] late_pointer;

    generate
        wire [10:0] late_pick [0:2*SLOTS];
        assign late_pick[0] = 11'd0;
        for (s = 0; s < 2*SLOTS; s = s + 1) begin : late_slot
            wire [10:0] pointer;
            if (s < SLOTS) begin : low
                assign pointer = view_0[32*s+10:32*s];
            end else begin : high
                assign pointer = view_1[32*(s-SLOTS)+10:32*(s-SLOTS)];
            end
            assign late_pick[s+1] = late_pick[s] | (late_hits[s] ? pointer : 11'd0);
        end
        assign late_pointer = late_pick[2*SLOTS];
    endgenerate

    // ------------------------------------------------------------------
    // Stage F, cycle 10
    // ------------------------------------------------------------------


    assign load_f = advance_even;
    assign decide = advance & odd & f_valid;

    always @(posedge clk) begin
        if (core_reset) begin
            f_valid <= 1'b0;
        end else if (load_f) begin
            f_valid <= e_valid;
        end else if (decide) begin
            f_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_f) begin
            f_tuple <= e_tuple;
            f_class <= e_class;
            f_tag <= e_tag;
            f_index <= e_index;
            f_alt_index <= e_alt_index;
            f_fingerprint <= e_fingerprint;
            f_table_backend <= e_table_backend;
            f_cookie <= cookie;
            f_cookie_ok <= cookie_ok;
            f_cookie_backend <= cookie_backend;
            f_view_0 <= view_0;
            f_view_1 <= view_1;
            f_key_hit <= key_hit;
            f_late_hit <= late_hit;
            f_location <= key_hit_slots | late_hits;
            f_key_pointer <= key_pointer;
            f_late_pointer <= late_pointer;
            f_key_backend <= key_backend;
            f_key_renew <= key_renew;
            f_late_history <= late_history;
            f_free_0 <= empty_0 & ~(empty_0 - 1'b1);
            f_free_1 <= empty_1 & ~(empty_1 - 1'b1);
            f_full_0 <= (empty_0 == {SLOTS{1'b0}});
            f_full_1 <= (empty_1 == {SLOTS{1'b0}});
            f_might_insert <= ~hit_now & e_insert_class;
            f_cookie_insert <= e_cookie_insert;
        end
    end

    // ------------------------------------------------------------------
    // Cycle 10: the decision
    // ------------------------------------------------------------------

    wire               hit;
    wire [2*SLOTS-1:0] location;
    wire [10:0]        hit_pointer;
    wire [5:0]         hit_backend;
    wire               reclaim_go;
    wire               renew;
    wire               below_full;
    wire               below_threshold;
    wire               room;
    wire               is_syn;
    wire               is_ack;
    wire               is_rst;
    wire               cookie_accepted;
    wire               do_delete;
    wire               do_relocate;
    wire [5:0]         insert_backend;
    wire               insert_bank;
    wire [SLOTS-1:0]   insert_slot;
    wire [2:0]         insert_index;
    wire               delete_bank;
    wire [SLOTS-1:0]   delete_slot;
    wire [2:0]         delete_index;
    reg  [2:0]         action;
    reg  [5:0]         backend;

    assign hit = f_key_hit | f_late_hit;
    assign location = f_location;
    assign hit_pointer = f_key_hit ? f_key_pointer : f_late_pointer;
    assign hit_backend = f_key_hit ? f_key_backend : late_backend;
    assign renew = ~is_rst & ((f_key_hit & f_key_renew) | (f_late_hit & late_renew));

    assign below_full = ~occupancy[11];
    assign below_threshold = threshold_room;
    assign room = (~f_full_0 | ~f_full_1) & below_full;

    assign is_syn = (f_class == CLASS_SYN);
    assign is_ack = (f_class == CLASS_ACK);
    assign is_rst = (f_class == CLASS_RST);
    assign cookie_accepted = is_ack & f_cookie_ok;

    assign do_insert = ~hit & ~is_rst & room & (below_threshold | cookie_accepted);
    assign do_delete = hit & is_rst;
    assign do_relocate = ~hit & ~is_rst & f_full_0 & f_full_1 & below_full & (relocation_state == RELOCATION_IDLE);
    assign insert_backend = cookie_accepted ? f_cookie_backend : f_table_backend;

    always @(*) begin
        if (is_rst) begin
            action = hit ? ACTION_DELETE : ACTION_MISS;
        end else if (hit) begin
            action = ACTION_HIT;
        end else if (is_syn) begin
            action = do_insert ? ACTION_INSERT : ACTION_ISSUED;
        end else if (is_ack) begin
            action = cookie_accepted ? ACTION_ACCEPTED : (do_insert ? ACTION_INSERT : ACTION_REJECTED);
        end else begin
            action = do_insert ? ACTION_INSERT : ACTION_MISS;
        end
    end

    always @(*) begin
        case (action)
            ACTION_HIT, ACTION_DELETE: backend = hit_backend;
            ACTION_INSERT, ACTION_ISSUED: backend = f_table_backend;
            ACTION_ACCEPTED: backend = f_cookie_backend;
            default: backend = 6'd0;
        endcase
    end

    // Insert into the lowest free slot, bank 0 first
    assign insert_bank = f_full_0;
    assign insert_slot = f_full_0 ? f_free_1 : f_free_0;
    assign insert_index = encode_slot(insert_slot);
    assign delete_bank = (location[2*SLOTS-1:SLOTS] != 0);
    assign delete_slot = delete_bank ? location[2*SLOTS-1:SLOTS] : location[SLOTS-1:0];
    assign delete_index = encode_slot(delete_slot);

    function [2:0] encode_slot;
        input [SLOTS-1:0] onehot;
        integer i;
        begin
            encode_slot = 3'd0;
            for (i = 0; i < SLOTS; i = i + 1) begin
                if (onehot[i]) begin
                    encode_slot = encode_slot | i[2:0];
                end
            end
        end
    endfunction

    function [255:0] assign_slot;
        input [255:0]     word;
        input [SLOTS-1:0] onehot;
        input [31:0]      value;
        integer i;
        begin
            assign_slot = word;
            for (i = 0; i < SLOTS; i = i + 1) begin
                if (onehot[i]) begin
                    assign_slot[32*i+:32] = value;
                end
            end
        end
    endfunction

    // Key-store write at the end of cycle 12, on the same edge as the bucket
    // write, so a lookup that sees the new slot always reads the new key.
    assign write_capture = decide;
    assign write_commit = do_insert | renew;
    assign write_all = ~hit;
    assign write_pointer = hit ? hit_pointer : free_head;
    assign write_tuple = f_tuple;
    assign write_backend = hit ? hit_backend : insert_backend;
    assign write_time = age_time;
    assign free_pop = decide & do_insert;

    // Hand a freed pointer to the free list at its decision, a delete's in an
    // odd cycle and a reclaim's in an even one
    // The insert that pops it can write its key two cycles after its own
    // decision. A freeing clear is made in the first even slot after its
    // push, or one pair later when it lends its slot, which is at the latest
    // on the key write's edge. The waiting clear patches every bank read
    // until then, so no lookup pairs the old slot with the new key.
    assign free_handover = (decide & do_delete) | reclaim_go;
    assign free_handover_pointer = odd ? hit_pointer : scrub_offer_pointer;

    // Lookup pushes apart from the background ones, which keeps the reclaim
    // grant off the merge and the lend
    wire [1:0] lookup_clear;
    wire [1:0] lookup_push;

    assign lookup_clear[0] = decide & do_delete & ~delete_bank;
    assign lookup_clear[1] = decide & do_delete & delete_bank;
    assign lookup_push[0] = lookup_clear[0] | (decide & do_insert & ~insert_bank);
    assign lookup_push[1] = lookup_clear[1] | (decide & do_insert & insert_bank);

    // ------------------------------------------------------------------
    // Write queues, one per bank
    // ------------------------------------------------------------------

    reg [1:0]   queue_valid;
    reg [7:0]   queue_bucket [0:1];
    reg [2:0]   queue_slot [0:1];
    reg [31:0]  queue_value [0:1];
    reg [1:0]   queue_kind [0:1];
    reg [2:0]   queue_history [0:1];
    reg [1:0]   queue_frees;
    reg [10:0]  queue_freed [0:1];
    reg [255:0] queue_word [0:1];
    reg [1:0]   queue_deferred;
    reg [1:0]   queue_merged;
    reg [31:0]  merged_value [0:1];
    reg [2:0]   merged_history [0:1];
    reg [1:0]   writing;
    wire [1:0]  popping;

    reg         push [0:1];
    reg [7:0]   push_bucket [0:1];
    reg [2:0]   push_slot [0:1];
    reg [31:0]  push_value [0:1];
    reg [1:0]   push_kind [0:1];
    reg [2:0]   push_history [0:1];
    reg         push_frees [0:1];
    reg [10:0]  push_freed [0:1];
    reg [255:0] push_word [0:1];

    wire [1:0] queue_empty;
    wire [1:0] queue_blocked;
    wire [1:0] merge;

    // One write waits per bank at most. A lookup decision is written two
    // cycles later and a background decision one cycle later, and both bank
    // writes of a pair of decisions fall on the same odd edge as the next
    // push, so a second place is never needed. A clear that lent its slot to
    // the scrubber waits one pair more, and the next decision can then write
    // its bank only at the same slot, so its push takes over the place. A
    // push in the odd cycle of the lent clear's own write is a new entry.
    assign popping = writing & {2{odd}};
    assign queue_empty = ~queue_valid;
    assign queue_blocked = queue_valid & ~popping;
    assign merge[0] = queue_deferred[0] & queue_blocked[0] & lookup_push[0];
    assign merge[1] = queue_deferred[1] & queue_blocked[1] & lookup_push[1];

    // A merged entry is the insert's value in the clear's word and slot
    wire [31:0] entry_value [0:1];
    wire [1:0]  entry_kind [0:1];
    wire [2:0]  entry_history [0:1];

    assign entry_value[0] = queue_merged[0] ? merged_value[0] : queue_value[0];
    assign entry_value[1] = queue_merged[1] ? merged_value[1] : queue_value[1];
    assign entry_kind[0] = queue_merged[0] ? KIND_INSERT : queue_kind[0];
    assign entry_kind[1] = queue_merged[1] ? KIND_INSERT : queue_kind[1];
    assign entry_history[0] = queue_merged[0] ? merged_history[0] : queue_history[0];
    assign entry_history[1] = queue_merged[1] ? merged_history[1] : queue_history[1];

    assign queued_0 = {queue_valid[0], queue_bucket[0], queue_slot[0], entry_value[0], entry_kind[0], entry_history[0]};
    assign queued_1 = {queue_valid[1], queue_bucket[1], queue_slot[1], entry_value[1], entry_kind[1], entry_history[1]};

    // ------------------------------------------------------------------
    // Relocation
    // ------------------------------------------------------------------


    wire [7:0]         victim_hash;
    wire [255:0]       held_word_0;
    wire [6*SLOTS-1:0] held_flags_0;
    wire [255:0]       held_word_1;
    wire [6*SLOTS-1:0] held_flags_1;
    wire [255:0]       queued_word_1;
    wire [6*SLOTS-1:0] queued_flags_1;
    wire [255:0]       fresh_word_1;
    wire [6*SLOTS-1:0] fresh_flags_1;
    wire [SLOTS-1:0]   target_free;
    wire [SLOTS-1:0]   target;

    fingerprint_hash u_victim_hash (
        .fingerprint (f_view_0[32*(SLOTS-1)+30:32*(SLOTS-1)+11]),
        .hash        (victim_hash)
    );

    slot_patch #(.SLOTS(SLOTS)) u_relocation_held_0 (
        .bucket(relocation_bucket_0), .word_in(relocation_word_0), .flags_in(relocation_flags_0),
        .entry_valid(broadcast_0[48]), .entry_bucket(broadcast_0[47:40]), .entry_slot(broadcast_0[39:37]),
        .entry_value(broadcast_0[36:5]), .entry_kind(broadcast_0[4:3]), .entry_history(broadcast_0[2:0]),
        .word_out(held_word_0), .flags_out(held_flags_0)
    );

    slot_patch #(.SLOTS(SLOTS)) u_relocation_held_1 (
        .bucket(relocation_bucket_1), .word_in(relocation_word_1), .flags_in(relocation_flags_1),
        .entry_valid(broadcast_1[48]), .entry_bucket(broadcast_1[47:40]), .entry_slot(broadcast_1[39:37]),
        .entry_value(broadcast_1[36:5]), .entry_kind(broadcast_1[4:3]), .entry_history(broadcast_1[2:0]),
        .word_out(held_word_1), .flags_out(held_flags_1)
    );

    slot_patch #(.SLOTS(SLOTS)) u_relocation_queued (
        .bucket(relocation_bucket_1), .word_in(read_data_1), .flags_in({6*SLOTS{1'b0}}),
        .entry_valid(queued_1[48]), .entry_bucket(queued_1[47:40]), .entry_slot(queued_1[39:37]),
        .entry_value(queued_1[36:5]), .entry_kind(queued_1[4:3]), .entry_history(queued_1[2:0]),
        .word_out(queued_word_1), .flags_out(queued_flags_1)
    );

    slot_patch #(.SLOTS(SLOTS)) u_relocation_fresh (
        .bucket(relocation_bucket_1), .word_in(queued_word_1), .flags_in(queued_flags_1),
        .entry_valid(broadcast_1[48]), .entry_bucket(broadcast_1[47:40]), .entry_slot(broadcast_1[39:37]),
        .entry_value(broadcast_1[36:5]), .entry_kind(broadcast_1[4:3]), .entry_history(broadcast_1[2:0]),
        .word_out(fresh_word_1), .flags_out(fresh_flags_1)
    );

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : target_slot
            assign target_free[s] = ~relocation_word_1[32*s+31];
        end
    endgenerate

    assign target = target_free & ~(target_free - 1'b1);

    // ------------------------------------------------------------------
    // Background decisions in even cycles: relocation moves and reclaims
    // ------------------------------------------------------------------

    wire background;
    wire relocation_ready;
    wire relocation_blocked;
    wire relocation_go;
    wire relocation_move;
    wire reclaim_blocked;
    wire reclaim_wanted;
    wire scrub_read;
    wire scrub_read_wanted;
    wire [1:0] lend;
    wire [1:0] bank_open;

    // A background decision must not change a bucket whose view is being
    // taken into stage F or waits there, or one that the broadcast of this
    // cycle changes, because neither would see it.
    wire relocation_touch_0;
    wire relocation_touch_1;
    wire scrub_touch_0;
    wire scrub_touch_1;
    wire scrub_touch;

    assign relocation_touch_0 = (e_valid & (relocation_bucket_0 == e_index))
                              | (f_valid & (relocation_bucket_0 == f_index))
                              | (broadcast_0[48] & (broadcast_0[47:40] == relocation_bucket_0));
    assign relocation_touch_1 = (e_valid & (relocation_bucket_1 == e_alt_index))
                              | (f_valid & (relocation_bucket_1 == f_alt_index))
                              | (broadcast_1[48] & (broadcast_1[47:40] == relocation_bucket_1));
    assign scrub_touch_0 = (e_valid & (scrub_offer_bucket == e_index))
                         | (f_valid & (scrub_offer_bucket == f_index))
                         | (broadcast_0[48] & (broadcast_0[47:40] == scrub_offer_bucket));
    assign scrub_touch_1 = (e_valid & (scrub_offer_bucket == e_alt_index))
                         | (f_valid & (scrub_offer_bucket == f_alt_index))
                         | (broadcast_1[48] & (broadcast_1[47:40] == scrub_offer_bucket));
    assign scrub_touch = scrub_offer_bank ? scrub_touch_1 : scrub_touch_0;

    assign background = ~odd & ~clear_active;
    assign relocation_ready = (relocation_state == RELOCATION_READY);
    assign relocation_blocked = relocation_touch_0 | relocation_touch_1 | ~queue_empty[0] | ~queue_empty[1];
    assign relocation_go = background & relocation_ready & ~relocation_blocked;
    assign relocation_move = relocation_go & ~relocation_flags_0[6*(SLOTS-1)] & (target_free != 0);
    // The walk's bucket read goes ahead of a reclaim on its bank, because the
    // offers of the bucket before hide the read's latency.
    assign scrub_read_wanted = ~odd & scrub_bank_request & ~relocation_ready
                               & ~(scrub_bank_select & (relocation_state == RELOCATION_READ));
    assign reclaim_wanted = background & ~relocation_ready & scrub_offer_valid & ~scrub_touch;
    assign reclaim_blocked = ~bank_open[scrub_offer_bank] | (scrub_read & (scrub_bank_select == scrub_offer_bank));
    assign reclaim_go = reclaim_wanted & ~reclaim_blocked;
    assign scrub_offer_taken = reclaim_go;

    // ------------------------------------------------------------------
    // Slots lent by waiting clears
    // ------------------------------------------------------------------

    // Note at a delete's decision whether the lookup in stage E, which
    // decides next, can write the delete's bank only at the delete's slot.
    // Its view then changes only by the delete's broadcast. An RST clears
    // only a valid slot that matches its fingerprint or was moved, and any
    // other class inserts only into the lowest empty slot, bank 0 first.
    wire [SLOTS-1:0] cleared_0;
    wire [SLOTS-1:0] cleared_1;
    wire [SLOTS-1:0] after_empty_0;
    wire [SLOTS-1:0] after_empty_1;
    wire [SLOTS-1:0] after_lowest_0;
    wire [SLOTS-1:0] after_lowest_1;
    wire [SLOTS-1:0] after_delete_0;
    wire [SLOTS-1:0] after_delete_1;
    wire [1:0]       same_only;
    reg  [1:0]       lendable;
    wire [1:0]       lend_wanted;

    assign cleared_0 = (e_index == f_index) ? location[SLOTS-1:0] : {SLOTS{1'b0}};
    assign cleared_1 = (e_alt_index == f_alt_index) ? location[2*SLOTS-1:SLOTS] : {SLOTS{1'b0}};
    assign after_empty_0 = empty_0 | cleared_0;
    assign after_empty_1 = empty_1 | cleared_1;
    assign after_lowest_0 = after_empty_0 & ~(after_empty_0 - 1'b1);
    assign after_lowest_1 = after_empty_1 & ~(after_empty_1 - 1'b1);
    assign after_delete_0 = slot_valid[SLOTS-1:0] & ~cleared_0
                          & (slot_fingerprint_match[SLOTS-1:0] | slot_moved[SLOTS-1:0]);
    assign after_delete_1 = slot_valid[2*SLOTS-1:SLOTS] & ~cleared_1
                          & (slot_fingerprint_match[2*SLOTS-1:SLOTS] | slot_moved[2*SLOTS-1:SLOTS]);
    assign same_only[0] = (e_class == CLASS_RST) ? (after_delete_0 == {SLOTS{1'b0}})
                        : ((after_empty_0 == {SLOTS{1'b0}}) | ((cleared_0 != {SLOTS{1'b0}}) & (after_lowest_0 == cleared_0)));
    assign same_only[1] = (e_class == CLASS_RST) ? (after_delete_1 == {SLOTS{1'b0}})
                        : ((after_empty_0 != {SLOTS{1'b0}}) | (after_empty_1 == {SLOTS{1'b0}})
                           | ((cleared_1 != {SLOTS{1'b0}}) & (after_lowest_1 == cleared_1)));

    // A delete's clear can lend its slot once, in the even cycle after its
    // decision, and the test is registered at the decision, so lendable is
    // high in even cycles only. The clear's pointer then returns a pair
    // later, so a clear that frees one lends only while the free list holds
    // a pointer for each of the next three decisions. No pointer leaves the
    // free list at a delete's decision.
    always @(posedge clk) begin
        if (core_reset | clear_active) begin
            lendable <= 2'b00;
        end else begin
            lendable[0] <= lookup_clear[0] & (~push_frees[0] | free_spare) & (~e_valid | same_only[0]);
            lendable[1] <= lookup_clear[1] & (~push_frees[1] | free_spare) & (~e_valid | same_only[1]);
        end
    end

    // The relocation and bucket tests of the scrubber's requests are left to
    // the grants, to keep them off the bank address, and a slot lent to a
    // request that they stop goes unused. They stop a reclaim of the lending
    // write's own bucket, because that write is broadcast in this cycle.
    assign lend_wanted[0] = (scrub_bank_request & ~scrub_bank_select) | (scrub_offer_valid & ~scrub_offer_bank);
    assign lend_wanted[1] = (scrub_bank_request & scrub_bank_select) | (scrub_offer_valid & scrub_offer_bank);

    // A read or a reclaim that wants a bank whose write can lend has the
    // bank, so the grants need not wait for the lend itself.
    assign lend = lendable & lend_wanted;
    assign bank_open = queue_empty | lendable;

    // ------------------------------------------------------------------
    // Bank update slots, granted in even cycles
    // ------------------------------------------------------------------

    wire [1:0] write_head;
    wire [1:0] waiting;
    wire       relocation_read;

    // A background decision is written in the odd cycle right after it, so
    // its queue is empty again before the next lookup decides.
    wire [1:0] background_push;

    assign background_push[0] = relocation_move | (reclaim_go & ~scrub_offer_bank);
    assign background_push[1] = relocation_move | (reclaim_go & scrub_offer_bank);
    assign waiting = queue_valid & ~lend;
    assign write_head = (waiting | background_push) & {2{~odd}};
    // A waiting write, or a background decision that may write now, keeps a
    // read off its bank unless the write lent its slot.
    assign relocation_read = ~odd & (relocation_state == RELOCATION_READ) & queue_empty[1] & ~scrub_offer_valid;
    assign scrub_read = scrub_read_wanted & bank_open[scrub_bank_select];
    assign scrub_bank_grant = scrub_read;

    assign update_enable = write_head | {relocation_read, 1'b0} | {scrub_read & scrub_bank_select, scrub_read & ~scrub_bank_select};
    assign update_write = write_head;
    // Pick each address from the user that can have the bank, without the
    // late grant terms. A read on a bank stops a reclaim there, and the
    // relocation reads only without an offer.
    assign update_address_0 = waiting[0] ? queue_bucket[0]
                            : relocation_ready ? relocation_bucket_0
                            : (scrub_read_wanted & ~scrub_bank_select) ? scrub_bank_bucket
                            : scrub_offer_bucket;
    assign update_address_1 = waiting[1] ? queue_bucket[1]
                            : relocation_ready ? relocation_bucket_1
                            : (scrub_read_wanted & scrub_bank_select) ? scrub_bank_bucket
                            : ((relocation_state == RELOCATION_READ) & ~scrub_offer_valid) ? relocation_bucket_1
                            : scrub_offer_bucket;

    // A reclaim in a lent slot is written from a place of its own, because
    // the clear that lent the slot still holds the queue.
    reg [255:0] aside_word;
    reg         aside_frees;
    reg [10:0]  aside_freed;
    reg [1:0]   aside_writing;

    always @(posedge clk) begin
        if (core_reset | clear_active) begin
            writing <= 2'b00;
            aside_writing <= 2'b00;
        end else begin
            writing <= write_head & ~lend;
            aside_writing <= background_push & lend;
        end
    end

    wire [255:0] merged_word_0;
    wire [255:0] merged_word_1;

    assign merged_word_0 = assign_slot(queue_word[0], {{(SLOTS-1){1'b0}}, 1'b1} << queue_slot[0], merged_value[0]);
    assign merged_word_1 = assign_slot(queue_word[1], {{(SLOTS-1){1'b0}}, 1'b1} << queue_slot[1], merged_value[1]);
    assign write_data_0 = aside_writing[0] ? aside_word : (queue_merged[0] ? merged_word_0 : queue_word[0]);
    assign write_data_1 = aside_writing[1] ? aside_word : (queue_merged[1] ? merged_word_1 : queue_word[1]);

    // ------------------------------------------------------------------
    // Entries of this cycle's decision
    // ------------------------------------------------------------------

    // The entry data is chosen by the cycle and the class alone, because a
    // lookup of class RST can only delete and any other can only insert. The
    // decision itself only sets the push bits.
    wire [255:0] insert_word;
    wire [255:0] delete_word;
    wire [255:0] move_word;
    wire [255:0] vacate_word;
    wire [255:0] reclaim_word;
    wire [SLOTS-1:0] reclaim_slot;

    assign insert_word = assign_slot(insert_bank ? f_view_1 : f_view_0, insert_slot, {1'b1, f_fingerprint, free_head});
    assign delete_word = assign_slot(delete_bank ? f_view_1 : f_view_0, delete_slot, 32'd0);
    assign move_word = assign_slot(relocation_word_1, target, victim);
    assign vacate_word = assign_slot(relocation_word_0, {1'b1, {(SLOTS-1){1'b0}}}, 32'd0);
    assign reclaim_slot = {{(SLOTS-1){1'b0}}, 1'b1} << scrub_offer_slot;
    assign reclaim_word = assign_slot(scrub_offer_word, reclaim_slot, 32'd0);

    always @(posedge clk) begin
        if (~odd) begin
            aside_word <= reclaim_word;
            aside_frees <= ~free_handover_room;
            aside_freed <= scrub_offer_pointer;
        end
    end

    always @(*) begin
        for (k = 0; k < 2; k = k + 1) begin
            push[k] = 1'b0;
            push_kind[k] = KIND_CLEAR;
            push_history[k] = 3'd0;
            push_frees[k] = 1'b0;
            push_value[k] = 32'd0;
        end
        push_freed[0] = hit_pointer;
        push_freed[1] = hit_pointer;
        if (odd) begin
            if (is_rst) begin
                push[delete_bank] = decide & do_delete;
                push_bucket[0] = f_index;
                push_bucket[1] = f_alt_index;
                push_slot[0] = delete_index;
                push_slot[1] = delete_index;
                push_frees[0] = ~free_handover_room;
                push_frees[1] = ~free_handover_room;
                push_word[0] = delete_word;
                push_word[1] = delete_word;
            end else begin
                push[insert_bank] = decide & do_insert;
                push_bucket[0] = f_index;
                push_bucket[1] = f_alt_index;
                push_slot[0] = insert_index;
                push_slot[1] = insert_index;
                push_value[0] = {1'b1, f_fingerprint, free_head};
                push_value[1] = {1'b1, f_fingerprint, free_head};
                push_kind[0] = KIND_INSERT;
                push_kind[1] = KIND_INSERT;
                push_history[0] = encode_history(history_next);
                push_history[1] = encode_history(history_next);
                push_word[0] = insert_word;
                push_word[1] = insert_word;
            end
        end else if (relocation_ready) begin
            push[0] = relocation_move;
            push[1] = relocation_move;
            push_bucket[0] = relocation_bucket_0;
            push_bucket[1] = relocation_bucket_1;
            push_slot[0] = LAST_SLOT[2:0];
            push_slot[1] = encode_slot(target);
            push_value[1] = victim;
            push_kind[1] = KIND_MOVE;
            push_word[0] = vacate_word;
            push_word[1] = move_word;
        end else begin
            push[scrub_offer_bank] = reclaim_go;
            push_bucket[0] = scrub_offer_bucket;
            push_bucket[1] = scrub_offer_bucket;
            push_slot[0] = scrub_offer_slot;
            push_slot[1] = scrub_offer_slot;
            push_frees[0] = ~free_handover_room;
            push_frees[1] = ~free_handover_room;
            push_freed[0] = scrub_offer_pointer;
            push_freed[1] = scrub_offer_pointer;
            push_word[0] = reclaim_word;
            push_word[1] = reclaim_word;
        end
    end

    function [2:0] encode_history;
        input [HISTORY-1:0] onehot;
        integer i;
        begin
            encode_history = 3'd0;
            for (i = 0; i < HISTORY; i = i + 1) begin
                if (onehot[i]) begin
                    encode_history = encode_history | i[2:0];
                end
            end
        end
    endfunction

    // Note whether each broadcast names a bucket of the lookup that will be in
    // stage E, so that its view in cycle 9 needs no bucket compare.
    always @(posedge clk) begin
        broadcast_here[0] <= (push_bucket[0] == (advance_even ? d_index : e_index));
        broadcast_here[1] <= (push_bucket[1] == (advance_even ? d_alt_index : e_alt_index));
    end

    // Broadcast each entry for one cycle to every bucket word in flight
    always @(posedge clk) begin
        if (core_reset | clear_active) begin
            broadcast_0 <= 49'd0;
            broadcast_1 <= 49'd0;
        end else begin
            broadcast_0 <= {push[0], push_bucket[0], push_slot[0], push_value[0], push_kind[0], push_history[0]};
            broadcast_1 <= {push[1], push_bucket[1], push_slot[1], push_value[1], push_kind[1], push_history[1]};
        end
    end

    // Queue update: the entry leaves at the end of its write cycle
    // Entry data is loaded whenever the place is free and only the valid bit
    // says whether it was pushed, which keeps the decision off the enables of
    // the wide registers.
    always @(posedge clk) begin
        if (core_reset | clear_active) begin
            queue_valid <= 2'b00;
        end else begin
            queue_valid[0] <= push[0] | queue_blocked[0];
            queue_valid[1] <= push[1] | queue_blocked[1];
        end
    end

    always @(posedge clk) begin
        for (b = 0; b < 2; b = b + 1) begin
            if (~queue_blocked[b]) begin
                queue_bucket[b] <= push_bucket[b];
                queue_slot[b] <= push_slot[b];
                queue_value[b] <= push_value[b];
                queue_kind[b] <= push_kind[b];
                queue_history[b] <= push_history[b];
                queue_frees[b] <= push_frees[b];
                queue_freed[b] <= push_freed[b];
                queue_word[b] <= push_word[b];
            end
        end
    end

    // Merge the next decision's insert into a clear that lent its slot
    // The insert names the clear's bucket and slot, and its word is the
    // clear's word with its own value in that slot, because the insert's
    // view took the clear's broadcast and nothing else. Only the value and
    // the history slot are kept, and the clear's pointer release stays.
    always @(posedge clk) begin
        if (odd) begin
            for (b = 0; b < 2; b = b + 1) begin
                merged_value[b] <= push_value[b];
                merged_history[b] <= push_history[b];
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset | clear_active) begin
            queue_deferred <= 2'b00;
            queue_merged <= 2'b00;
        end else begin
            queue_deferred <= lend | (queue_deferred & queue_blocked & ~merge);
            queue_merged <= merge | (queue_merged & queue_blocked);
        end
    end

    // Return a freed pointer that the free list had no place for once its
    // bucket write is made
    always @(posedge clk) begin
        if (core_reset | clear_active) begin
            release_valid <= 2'b00;
        end else begin
            release_valid[0] <= (popping[0] & queue_frees[0]) | (aside_writing[0] & aside_frees);
            release_valid[1] <= (popping[1] & queue_frees[1]) | (aside_writing[1] & aside_frees);
        end
        release_pointer_0 <= aside_writing[0] ? aside_freed : queue_freed[0];
        release_pointer_1 <= aside_writing[1] ? aside_freed : queue_freed[1];
    end

    // ------------------------------------------------------------------
    // History slots
    // ------------------------------------------------------------------

    // A slot lives until its bucket write is made and every lookup that
    // read the bucket before that write has decided. At the write each slot
    // notes which of the stages C to F hold such a lookup, and the note moves
    // with the pipeline. A held pipeline therefore only keeps the slots that
    // its own lookups still need.
    wire [HISTORY-1:0] history_valid_next;

    generate
        for (s = 0; s < HISTORY; s = s + 1) begin : history_state
            wire       landing;
            wire       taken;
            wire [3:0] readers;
            wire [3:0] readers_next;
            wire       written_next;

            assign landing = (popping[0] & (entry_kind[0] == KIND_INSERT) & (entry_history[0] == s))
                           | (popping[1] & (entry_kind[1] == KIND_INSERT) & (entry_history[1] == s));
            assign taken = decide & do_insert & history_next[s];
            assign readers = history_readers[s];
            assign readers_next = taken ? 4'd0
                                : landing ? {f_valid & ~decide, e_valid, d_valid, c_valid}
                                : load_f ? {readers[2:0], 1'b0}
                                : decide ? {1'b0, readers[2:0]}
                                : readers;
            assign written_next = ~taken & (landing | history_written[s]);
            assign history_valid_next[s] = taken | (history_valid[s] & ~(written_next & (readers_next == 4'd0)));

            always @(posedge clk) begin
                if (core_reset | clear_active) begin
                    history_valid[s] <= 1'b0;
                    history_written[s] <= 1'b0;
                    history_readers[s] <= 4'd0;
                end else begin
                    history_valid[s] <= history_valid_next[s];
                    history_written[s] <= written_next;
                    history_readers[s] <= readers_next;
                end
            end
        end
    endgenerate

    // The free slot takes the lookup's key on every decision, and only the
    // valid bit records whether the decision inserted.
    always @(posedge clk) begin
        for (h = 0; h < HISTORY; h = h + 1) begin
            if (decide & history_next[h]) begin
                history_tuple[h] <= f_tuple;
                history_backend[h] <= insert_backend;
                history_time[h] <= age_time;
            end
        end
    end

    // ------------------------------------------------------------------
    // Relocation engine
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (core_reset | clear_active) begin
            relocation_state <= RELOCATION_IDLE;
        end else begin
            case (relocation_state)
                RELOCATION_IDLE: begin
                    if (decide & do_relocate) begin
                        relocation_state <= RELOCATION_READ;
                    end
                end
                RELOCATION_READ: begin
                    if (relocation_read) begin
                        relocation_state <= RELOCATION_WAIT;
                        relocation_wait <= 2'd0;
                    end
                end
                RELOCATION_WAIT: begin
                    relocation_wait <= relocation_wait + 1'b1;
                    if (relocation_wait == 2'd1) begin
                        relocation_state <= RELOCATION_READY;
                    end
                end
                default: begin
                    if (relocation_go) begin
                        relocation_state <= RELOCATION_IDLE;
                    end
                end
            endcase
        end
    end

    // An idle engine takes the victim's bucket from every decision, and the
    // state records whether the decision started a relocation.
    always @(posedge clk) begin
        if (decide & (relocation_state == RELOCATION_IDLE)) begin
            victim <= f_view_0[32*(SLOTS-1)+31:32*(SLOTS-1)];
            relocation_bucket_0 <= f_index;
            relocation_bucket_1 <= f_index ^ victim_hash;
            relocation_word_0 <= f_view_0;
            relocation_flags_0 <= {6*SLOTS{1'b0}};
        end else begin
            relocation_word_0 <= held_word_0;
            relocation_flags_0 <= held_flags_0;
        end
    end

    always @(posedge clk) begin
        if ((relocation_state == RELOCATION_WAIT) & (relocation_wait == 2'd1)) begin
            relocation_word_1 <= fresh_word_1;
            relocation_flags_1 <= fresh_flags_1;
        end else begin
            relocation_word_1 <= held_word_1;
            relocation_flags_1 <= held_flags_1;
        end
    end

    // ------------------------------------------------------------------
    // Outcome in cycle 11: result, renewal notice, counters, occupancy
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (core_reset) begin
            result_write <= 1'b0;
            renew_valid <= 1'b0;
            count_hit <= 1'b0;
            count_insert <= 1'b0;
            count_cookie_issued <= 1'b0;
            count_cookie_accepted <= 1'b0;
            count_cookie_rejected <= 1'b0;
            count_delete <= 1'b0;
            count_reclaim <= 1'b0;
            count_relocation <= 1'b0;
            count_miss <= 1'b0;
        end else begin
            result_write <= decide;
            renew_valid <= decide & renew;
            count_hit <= decide & (action == ACTION_HIT);
            count_insert <= decide & do_insert;
            count_cookie_issued <= decide & (action == ACTION_ISSUED);
            count_cookie_accepted <= decide & (action == ACTION_ACCEPTED);
            count_cookie_rejected <= decide & (action == ACTION_REJECTED);
            count_delete <= decide & (action == ACTION_DELETE);
            count_reclaim <= reclaim_go;
            count_relocation <= relocation_move;
            count_miss <= decide & (action == ACTION_MISS);
        end
    end

    always @(posedge clk) begin
        if (decide) begin
            result_hit <= hit;
            result_action <= action;
            result_backend <= backend;
            result_cookie <= (action == ACTION_ISSUED) ? f_cookie : 32'd0;
            result_tag <= f_tag;
            renew_pointer <= hit_pointer;
        end
    end

    // The threshold test is registered for the occupancy of the next cycle,
    // which only a reclaim can change in an even cycle. A lookup decision
    // changes it in an odd cycle, and the next decision comes two cycles
    // later.
    reg [11:0] threshold_used;

    always @(posedge clk) begin
        threshold_used <= threshold;
        threshold_room <= reclaim_go ? (occupancy <= threshold_used) : (occupancy < threshold_used);
    end

    // Both neighbours are formed beside the decision, which only selects
    wire [11:0] occupancy_up;
    wire [11:0] occupancy_down;

    assign occupancy_up = occupancy + 12'd1;
    assign occupancy_down = occupancy - 12'd1;

    always @(posedge clk) begin
        if (core_reset | clear_active) begin
            occupancy <= 12'd0;
        end else if (decide & do_insert) begin
            occupancy <= occupancy_up;
        end else if ((decide & do_delete) | reclaim_go) begin
            occupancy <= occupancy_down;
        end
    end

    // ------------------------------------------------------------------
    // Hold of the decision
    // ------------------------------------------------------------------

    // The decision two cycles on sees the occupancy of now less at most two,
    // one delete and one reclaim, and the threshold of now through
    // threshold_used.
    reg         threshold_near;
    wire [12:0] threshold_margin;

    assign threshold_margin = {1'b0, threshold} + 13'd2;

    always @(posedge clk) begin
        threshold_near <= ({1'b0, occupancy} < threshold_margin);
    end

    // The hold of the next odd cycle is formed one cycle ahead from the next
    // states of the free list and the history, and registered, because it
    // gates the whole lookup pipeline. A delete or reclaim brings the
    // occupancy below 2048 and hands its pointer to the free list at its
    // decision. A delete's pointer is in the free list's count by the time
    // the hold is formed, and a reclaim now holds only when the free list
    // has no place for its pointer. A pointer without a place returns after
    // the clear's bucket write, and the insert then waits for it. The
    // reclaim selects between the two terms to keep it one gate from the
    // hold.
    // The write queue needs no term. A waiting write is made in the odd
    // cycle after it, or it lent its slot and the next decision can write its
    // bank only at the same slot.
    // Only a lookup that can insert is held: a miss other than an RST with a
    // free slot in its buckets, below the threshold or with a valid cookie.
    // The bucket and cookie terms come with the lookup and the threshold
    // term from a flag registered a cycle earlier, so a SYN that gets a
    // cookie or an ACK that is rejected never waits for a pointer.
    wire next_valid;
    wire next_might_insert;
    wire next_cookie_insert;

    assign e_insert_class = (e_class != CLASS_RST) & ((empty_0 != {SLOTS{1'b0}}) | (empty_1 != {SLOTS{1'b0}}));
    assign e_cookie_insert = (e_class == CLASS_ACK) & cookie_ok;
    assign next_valid = load_f ? e_valid : (f_valid & ~decide);
    assign next_might_insert = load_f ? (~hit_now & e_insert_class) : f_might_insert;
    assign next_cookie_insert = load_f ? e_cookie_insert : f_cookie_insert;

    always @(posedge clk) begin
        if (core_reset) begin
            decision_hold <= 1'b0;
        end else begin
            decision_hold <= next_valid & (threshold_near | next_cookie_insert) & next_might_insert
                             & ((~free_available_next & (reclaim_go ? ~free_handover_room : below_full))
                                | (history_valid_next == {HISTORY{1'b1}}));
        end
    end

    // ------------------------------------------------------------------
    // Table clear
    // ------------------------------------------------------------------

    reg clear_pending;
    reg clear_started;

    always @(posedge clk) begin
        if (core_reset) begin
            clear_pending <= 1'b1;
            clear_active <= 1'b0;
            clear_address <= 8'd0;
            clear_started <= 1'b0;
        end else begin
            clear_started <= 1'b0;
            if (clear_request) begin
                clear_pending <= 1'b1;
            end
            if (clear_pending & ~clear_active & ~lookups_busy & idle) begin
                clear_pending <= 1'b0;
                clear_active <= 1'b1;
                clear_address <= 8'd0;
                clear_started <= 1'b1;
            end else if (clear_active) begin
                clear_address <= clear_address + 1'b1;
                clear_active <= (clear_address != 8'd255);
            end
        end
    end

    assign free_clear = clear_started;
    // The end of BIST counts at once, because its drain request falls in the
    // same cycle and no lookup may be taken before the clear.
    assign clear_running = clear_request | clear_pending | clear_active | clear_started | free_clear_busy;
    assign idle = ~f_valid & ~result_write & (queue_valid == 2'b00)
                  & (relocation_state == RELOCATION_IDLE) & (writing == 2'b00) & (aside_writing == 2'b00);

endmodule
