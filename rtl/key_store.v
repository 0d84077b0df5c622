// Key store, candidate reads and the full-key compare

module key_store #(
    parameter SLOTS = 4
) (
    input  wire                  clk,
    input  wire                  core_reset,
    input  wire                  advance_even,

    input  wire [2*SLOTS-1:0]    candidate_mask,
    input  wire [22*SLOTS-1:0]   candidate_pointers,
    input  wire [295:0]          tuple,

    output wire [2*SLOTS-1:0]    result_mask,
    output wire [10:0]           result_pointer,
    output wire [5:0]            result_backend,
    output wire [9:0]            result_time,
    output reg                   key_hold,
    output wire                  sequencer_busy,

    input  wire                  write_capture,
    input  wire                  write_commit,
    input  wire                  write_all,
    input  wire [10:0]           write_pointer,
    input  wire [295:0]          write_tuple,
    input  wire [5:0]            write_backend,
    input  wire [9:0]            write_time,

    input  wire                  scrub_request,
    input  wire [10:0]           scrub_pointer,
    output wire                  scrub_grant,
    output reg                   scrub_valid,
    output wire [9:0]            scrub_time,

    input  wire                  bist_active,
    input  wire                  bist_enable,
    input  wire                  bist_write,
    input  wire [10:0]           bist_address,
    input  wire [38:0]           bist_write_data,

    output wire [311:0]          read_data
);

    localparam ACCESS_NONE   = 2'd0;
    localparam ACCESS_LOOKUP = 2'd1;
    localparam ACCESS_SCRUB  = 2'd2;
    localparam ACCESS_WRITE  = 2'd3;

    reg [2*SLOTS-1:0]  pending;
    reg [22*SLOTS-1:0] pointers;
    reg                buffer;
    reg                load_key;

    reg [1:0]          access_kind;
    reg [2*SLOTS-1:0]  access_slot;
    reg [10:0]         access_pointer;
    reg                access_buffer;
    reg [1:0]          data_kind;
    reg [2*SLOTS-1:0]  data_slot;
    reg [10:0]         data_pointer;
    reg                data_buffer;

    wire [2*SLOTS-1:0] match_mask_0;
    wire [2*SLOTS-1:0] match_mask_1;
    wire [10:0]        match_pointer_0;
    wire [10:0]        match_pointer_1;
    wire [15:0]        match_entry_0;
    wire [15:0]        match_entry_1;
    reg                write_pending;
    reg                pending_all;
    reg [10:0]         pending_pointer;

    wire               start;
    wire [2*SLOTS-1:0] first;
    wire [10:0]        first_pointer;
    wire               read_lookup;
    wire               read_scrub;
    wire               write_now;
    wire [10:0]        next_address;
    wire [3:0]         partial;
    wire               lookup_data;
    wire [8*SLOTS-1:0] channel_mask_0;
    wire [8*SLOTS-1:0] channel_mask_1;
    wire [2*SLOTS-1:0] first_match_0;
    wire [2*SLOTS-1:0] first_match_1;

    // Every advancing even cycle hands the lookup in cycle 5 to the
    // sequencer, with or without candidates, so the result buffers alternate
    // in step with the pipeline.
    assign start = advance_even;

    // Lowest candidate first
    // The candidates are registered at the end of cycle 5, and the first
    // address is picked in cycle 6 for a read at the end of cycle 7.
    assign first = pending & ~(pending - 1'b1);

    genvar s;
    generate
        wire [10:0] pick [0:2*SLOTS];
        assign pick[0] = 11'd0;
        for (s = 0; s < 2*SLOTS; s = s + 1) begin : select
            assign pick[s+1] = pick[s] | (first[s] ? pointers[11*s+10:11*s] : 11'd0);
        end
        assign first_pointer = pick[2*SLOTS];
    endgenerate

    // Port priority: lookup reads, then the decision's write, then the scrubber
    assign read_lookup = (pending != 0);
    assign write_now = ~read_lookup & write_pending;
    assign read_scrub = ~read_lookup & ~write_now & scrub_request;
    assign scrub_grant = read_scrub;
    assign next_address = read_lookup ? first_pointer : (write_pending ? pending_pointer : scrub_pointer);

    // Only the read loaded in cycle 6 reaches its compare by cycle 8, so a
    // lookup with more candidates holds the pipeline for pairs of cycles. The
    // hold is formed from the next candidate set and registered, and it is
    // only looked at in odd cycles.
    wire [2*SLOTS-1:0] pending_next;

    assign pending_next = start ? candidate_mask : (pending & ~first);
    assign sequencer_busy = (pending != 0);

    // Scrubber share
    // Renewing hits at full rate fill every cycle of the port, lookup reads
    // in one phase and their writes in the other. A time read refused for
    // SCRUB_WAIT cycles in a row therefore takes the cycle of the next
    // renewal that comes right after WRITE_RUN writing decisions, and that
    // renewal is dropped. An insert never gives its cycle away. A read still
    // refused at SCRUB_HOLD holds the pipeline for a pair of cycles, which
    // leaves both cycles of the pair to the scrubber. The hold waits two
    // cycles longer than the drop so that it does not depend on the decision
    // made in the same cycle.
    localparam SCRUB_WAIT = 8;
    localparam SCRUB_HOLD = 10;
    localparam WRITE_RUN = 4;

    reg  [3:0] scrub_refused;
    reg  [1:0] capture_gap;
    reg  [2:0] writes_in_row;
    reg        pending_droppable;
    reg        renewal_yields;
    wire [3:0] refused_next;
    wire [2:0] run_before;
    wire       waiting_next;
    wire       droppable_next;
    wire       yield_next;
    wire       scrub_due;

    assign refused_next = (~scrub_request | read_scrub) ? 4'd0
                        : ((scrub_refused == SCRUB_HOLD) ? scrub_refused : scrub_refused + 1'b1);
    assign scrub_due = (scrub_refused == SCRUB_HOLD) & ~read_scrub & ~renewal_yields;

    always @(posedge clk) begin
        if (core_reset) begin
            scrub_refused <= 4'd0;
        end else begin
            scrub_refused <= refused_next;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            key_hold <= 1'b0;
        end else begin
            key_hold <= ((pending_next & (pending_next - 1'b1)) != 0) | scrub_due;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            pending <= {2*SLOTS{1'b0}};
            buffer <= 1'b0;
            load_key <= 1'b0;
        end else begin
            pending <= pending_next;
            if (start) begin
                buffer <= ~buffer;
            end
            load_key <= start;
        end
    end

    // Count writing decisions two cycles apart
    assign run_before = (capture_gap == 2'd1) ? writes_in_row : 3'd0;

    always @(posedge clk) begin
        if (core_reset) begin
            capture_gap <= 2'd2;
            writes_in_row <= 3'd0;
        end else if (write_capture) begin
            capture_gap <= 2'd0;
            if (~write_commit) begin
                writes_in_row <= 3'd0;
            end else if (run_before != WRITE_RUN) begin
                writes_in_row <= run_before + 1'b1;
            end else begin
                writes_in_row <= run_before;
            end
        end else if (capture_gap != 2'd2) begin
            capture_gap <= capture_gap + 1'b1;
        end
    end

    // Write decided in cycle 10, made at the end of cycle 12 with its bucket write
    // The choice between making the write and giving its cycle away is
    // registered, so the address select stays a single register.
    assign waiting_next = write_capture ? write_commit : (read_lookup & (write_pending | renewal_yields));
    assign droppable_next = write_capture ? (~write_all & (run_before == WRITE_RUN)) : pending_droppable;
    assign yield_next = waiting_next & droppable_next & (refused_next >= SCRUB_WAIT);

    always @(posedge clk) begin
        if (core_reset) begin
            write_pending <= 1'b0;
            renewal_yields <= 1'b0;
        end else begin
            write_pending <= waiting_next & ~yield_next;
            renewal_yields <= yield_next;
        end
        pending_droppable <= droppable_next;
    end

    always @(posedge clk) begin
        if (write_capture) begin
            pending_all <= write_all;
            pending_pointer <= write_pointer;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            pointers <= candidate_pointers;
        end
    end

    // Access and data stages
    always @(posedge clk) begin
        if (core_reset) begin
            access_kind <= ACCESS_NONE;
            data_kind <= ACCESS_NONE;
            scrub_valid <= 1'b0;
        end else begin
            if (read_lookup) begin
                access_kind <= ACCESS_LOOKUP;
            end else if (write_now) begin
                access_kind <= ACCESS_WRITE;
            end else if (read_scrub) begin
                access_kind <= ACCESS_SCRUB;
            end else begin
                access_kind <= ACCESS_NONE;
            end
            data_kind <= access_kind;
            scrub_valid <= (access_kind == ACCESS_SCRUB);
        end
    end

    always @(posedge clk) begin
        access_slot <= first;
        access_pointer <= first_pointer;
        access_buffer <= buffer;
        data_slot <= access_slot;
        data_pointer <= access_pointer;
        data_buffer <= access_buffer;
    end

    // Pin channels
    // Each pair of slices has its own address register and its own 78 key
    // bits, so the compare stays beside the read-data pins.
    wire [311:0] write_word;
    wire [311:0] key_word;
    assign write_word = {write_time, write_backend, write_tuple};
    assign key_word = {16'd0, tuple};

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : channel
            reg [10:0] address;
            reg [1:0]  enable;
            reg [1:0]  write;
            reg [77:0] key;
            reg [77:0] write_data;
            wire [77:0] data;
            wire [77:0] compare_mask;

            always @(posedge clk) begin
                address <= next_address;
            end

            always @(posedge clk) begin
                if (core_reset) begin
                    enable <= 2'b00;
                    write <= 2'b00;
                end else if (read_lookup) begin
                    enable <= 2'b11;
                    write <= 2'b00;
                end else if (write_now) begin
                    enable <= (pending_all | (n == 3)) ? {1'b1, pending_all} : 2'b00;
                    write <= (pending_all | (n == 3)) ? {1'b1, pending_all} : 2'b00;
                end else if (read_scrub) begin
                    enable <= (n == 3) ? 2'b10 : 2'b00;
                    write <= 2'b00;
                end else begin
                    enable <= 2'b00;
                    write <= 2'b00;
                end
            end

            always @(posedge clk) begin
                if (write_capture) begin
                    write_data <= write_word[78*n+77:78*n];
                end
            end

            always @(posedge clk) begin
                if (load_key) begin
                    key <= key_word[78*n+77:78*n];
                end
            end

            key_ram u_slice_low (
                .clk             (clk),
                .enable          (enable[0]),
                .write           (write[0]),
                .address         (address),
                .write_data      (write_data[38:0]),
                .bist_active     (bist_active),
                .bist_enable     (bist_enable),
                .bist_write      (bist_write),
                .bist_address    (bist_address),
                .bist_write_data (bist_write_data),
                .read_data       (read_data[78*n+38:78*n])
            );

            key_ram u_slice_high (
                .clk             (clk),
                .enable          (enable[1]),
                .write           (write[1]),
                .address         (address),
                .write_data      (write_data[77:39]),
                .bist_active     (bist_active),
                .bist_enable     (bist_enable),
                .bist_write      (bist_write),
                .bist_address    (bist_address),
                .bist_write_data (bist_write_data),
                .read_data       (read_data[78*n+77:78*n+39])
            );

            // The backend and insert time in channel 3 are not compared
            assign data = read_data[78*n+77:78*n];
            assign compare_mask = (n == 3) ? {16'd0, {62{1'b1}}} : {78{1'b1}};
            assign partial[n] = (((data ^ key) & compare_mask) == 78'd0);

            // Each channel collects its own partial matches per candidate
            // slot beside its pins, so that the read and compare end in a
            // register of the channel and the eight macros' results meet only
            // in the next cycle. A candidate slot is compared once per lookup,
            // so the AND of the channels' masks is the mask of full matches.
            reg [2*SLOTS-1:0] part_0;
            reg [2*SLOTS-1:0] part_1;

            always @(posedge clk) begin
                if (start & buffer) begin
                    part_0 <= {2*SLOTS{1'b0}};
                end else if (lookup_data & ~data_buffer & partial[n]) begin
                    part_0 <= part_0 | data_slot;
                end
                if (start & ~buffer) begin
                    part_1 <= {2*SLOTS{1'b0}};
                end else if (lookup_data & data_buffer & partial[n]) begin
                    part_1 <= part_1 | data_slot;
                end
            end

            assign channel_mask_0[2*SLOTS*n +: 2*SLOTS] = part_0;
            assign channel_mask_1[2*SLOTS*n +: 2*SLOTS] = part_1;
        end
    endgenerate

    // Full matches per result buffer: the AND of the four channels' masks
    assign lookup_data = (data_kind == ACCESS_LOOKUP);
    assign match_mask_0 = channel_mask_0[2*SLOTS-1:0] & channel_mask_0[4*SLOTS-1:2*SLOTS]
                        & channel_mask_0[6*SLOTS-1:4*SLOTS] & channel_mask_0[8*SLOTS-1:6*SLOTS];
    assign match_mask_1 = channel_mask_1[2*SLOTS-1:0] & channel_mask_1[4*SLOTS-1:2*SLOTS]
                        & channel_mask_1[6*SLOTS-1:4*SLOTS] & channel_mask_1[8*SLOTS-1:6*SLOTS];

    // Every compared candidate leaves its pointer, backend and insert time in
    // a register of its slot and result buffer, on an enable of registered
    // terms only; the joined mask picks the first full match in candidate
    // order (the lowest slot) in the next cycle. With the entry registers
    // enabled by channel 3's partial match (commit 45d44ab) that enable's gate
    // was placed up to 140 um from the channel (run r22).
    genvar e;
    generate
        wire [10:0] pointer_pick_0 [0:2*SLOTS];
        wire [10:0] pointer_pick_1 [0:2*SLOTS];
        wire [15:0] entry_pick_0 [0:2*SLOTS];
        wire [15:0] entry_pick_1 [0:2*SLOTS];
        assign pointer_pick_0[0] = 11'd0;
        assign pointer_pick_1[0] = 11'd0;
        assign entry_pick_0[0] = 16'd0;
        assign entry_pick_1[0] = 16'd0;
        for (e = 0; e < 2*SLOTS; e = e + 1) begin : slot_entry
            reg [10:0] pointer_0;
            reg [10:0] pointer_1;
            reg [15:0] entry_0;
            reg [15:0] entry_1;

            always @(posedge clk) begin
                if (lookup_data & ~data_buffer & data_slot[e]) begin
                    pointer_0 <= data_pointer;
                    entry_0 <= read_data[311:296];
                end
                if (lookup_data & data_buffer & data_slot[e]) begin
                    pointer_1 <= data_pointer;
                    entry_1 <= read_data[311:296];
                end
            end

            assign pointer_pick_0[e+1] = pointer_pick_0[e] | (first_match_0[e] ? pointer_0 : 11'd0);
            assign pointer_pick_1[e+1] = pointer_pick_1[e] | (first_match_1[e] ? pointer_1 : 11'd0);
            assign entry_pick_0[e+1] = entry_pick_0[e] | (first_match_0[e] ? entry_0 : 16'd0);
            assign entry_pick_1[e+1] = entry_pick_1[e] | (first_match_1[e] ? entry_1 : 16'd0);
        end
        assign match_pointer_0 = pointer_pick_0[2*SLOTS];
        assign match_pointer_1 = pointer_pick_1[2*SLOTS];
        assign match_entry_0 = entry_pick_0[2*SLOTS];
        assign match_entry_1 = entry_pick_1[2*SLOTS];
    endgenerate

    assign first_match_0 = match_mask_0 & ~(match_mask_0 - 1'b1);
    assign first_match_1 = match_mask_1 & ~(match_mask_1 - 1'b1);

    // The lookup in cycle 9 started two hand-overs ago
    assign result_mask = buffer ? match_mask_0 : match_mask_1;
    assign result_pointer = buffer ? match_pointer_0 : match_pointer_1;
    assign result_backend = buffer ? match_entry_0[5:0] : match_entry_1[5:0];
    assign result_time = buffer ? match_entry_0[15:6] : match_entry_1[15:6];

    assign scrub_time = read_data[311:302];

endmodule
