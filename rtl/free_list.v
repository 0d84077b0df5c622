// Free key-store pointers

module free_list (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         clear,
    output wire         clear_busy,

    output wire         available_next,
    output wire [10:0]  head,
    input  wire         pop,

    input  wire [1:0]   release_valid,
    input  wire [10:0]  release_pointer_0,
    input  wire [10:0]  release_pointer_1,

    input  wire         handover_valid,
    input  wire [10:0]  handover_pointer,
    output wire         handover_room,
    output wire         spare,

    output wire         idle,

    input  wire         bist_active,
    input  wire         bist_enable,
    input  wire         bist_write,
    input  wire [5:0]   bist_address,
    input  wire [63:0]  bist_write_data,
    output wire [63:0]  read_data
);

    localparam DEPTH = 4;

    // Prefetched pointers
    reg [10:0] queue [0:DEPTH-1];
    reg [2:0]  queue_count;

    // Returned pointers waiting for the queue or the bitmap
    reg [10:0] returned [0:3];
    reg [2:0]  returned_count;

    // A bitmap word is read, registered, then written back changed
    reg        read_valid;
    reg        read_refill;
    reg [4:0]  read_word;
    reg [5:0]  read_bit;
    reg        modify_valid;
    reg        modify_refill;
    reg [4:0]  modify_word;
    reg [5:0]  modify_bit;
    reg [63:0] fetched;
    reg        picked;
    wire [10:0] picked_pointer;
    reg        last_valid;
    reg [4:0]  last_word;
    reg [63:0] last_changed;
    reg [63:0] fresh;
    reg [31:0] summary;

    reg        clearing;
    reg [5:0]  clear_word;

    wire [31:0] candidates;
    wire [31:0] candidate;
    reg  [4:0]  candidate_index;
    reg         candidate_any;
    wire [2:0]  refills;
    wire [10:0] returned_head;
    wire        to_queue;
    wire        to_bitmap;
    wire        start_refill;
    wire [63:0] lowest;
    wire [63:0] changed;
    wire        refilled;
    wire [2:0]  returned_next;
    wire        handed;

    wire [7:0]  group_free;
    wire [7:0]  group_first;
    wire [63:0] group_lowest;
    wire [31:0] summary_prefix [0:5];
    wire [31:0] below_candidates;

    genvar n;

    // The word to read next is picked from the summary one cycle ahead. A
    // word can be taken again every other cycle while it is in flight,
    // because its newest contents are forwarded to the fetch, and a fetch
    // that finds no free bit adds no pointer.
    assign candidates = summary;
    assign candidate = candidates & ~below_candidates;

    always @(posedge clk) begin
        if (core_reset) begin
            candidate_any <= 1'b0;
        end else begin
            candidate_any <= (summary != 32'd0);
        end
        candidate_index <= encode32(candidate);
    end
    assign refills = {2'b00, read_valid & read_refill} + {2'b00, modify_valid & modify_refill} + {2'b00, picked};

    // Returned pointers first, into the queue when it has room
    assign returned_head = returned[0];
    assign to_queue = (returned_count != 0) & ~clearing & (queue_count + refills < DEPTH);
    assign to_bitmap = (returned_count != 0) & ~clearing & ~to_queue & ~(read_valid & (read_word == returned_head[10:6]));
    assign start_refill = ~clearing & (returned_count == 0) & candidate_any & (queue_count + refills < DEPTH)
                          & ~(read_valid & (read_word == candidate_index));

    // Index of a one-hot word, each bit an OR over a fixed mask
    function [4:0] encode32;
        input [31:0] onehot;
        integer i;
        integer b;
        reg [31:0] mask;
        begin
            for (b = 0; b < 5; b = b + 1) begin
                for (i = 0; i < 32; i = i + 1) begin
                    mask[i] = i[b];
                end
                encode32[b] = |(onehot & mask);
            end
        end
    endfunction

    function [5:0] encode64;
        input [63:0] onehot;
        integer i;
        integer b;
        reg [63:0] mask;
        begin
            for (b = 0; b < 6; b = b + 1) begin
                for (i = 0; i < 64; i = i + 1) begin
                    mask[i] = i[b];
                end
                encode64[b] = |(onehot & mask);
            end
        end
    endfunction

    // Lowest set bits through log-depth prefix ORs

    assign summary_prefix[0] = candidates;

    // Lowest free bit of the fetched word in two levels of eight: the first
    // group with a free bit, and the first free bit of each group
    generate
        for (n = 0; n < 5; n = n + 1) begin : summary_scan
            assign summary_prefix[n+1] = summary_prefix[n] | (summary_prefix[n] << (1 << n));
        end
        for (n = 0; n < 8; n = n + 1) begin : group
            wire [7:0] bits;
            assign bits = fetched[8*n+7:8*n];
            assign group_free[n] = (bits != 8'd0);
            assign group_lowest[8*n+7:8*n] = bits & ~(bits - 8'd1);
        end
    endgenerate

    assign group_first = group_free & ~(group_free - 8'd1);
    assign below_candidates = {summary_prefix[5][30:0], 1'b0};

    assign lowest = group_lowest & {{8{group_first[7]}}, {8{group_first[6]}}, {8{group_first[5]}}, {8{group_first[4]}},
                                    {8{group_first[3]}}, {8{group_first[2]}}, {8{group_first[1]}}, {8{group_first[0]}}};
    assign changed = modify_refill ? (fetched & ~lowest) : (fetched | (64'd1 << modify_bit));
    // The picked bit enters the queue one cycle later, encoded on the way
    reg [4:0]  picked_word;
    reg [63:0] picked_bit;

    always @(posedge clk) begin
        if (core_reset | clearing) begin
            picked <= 1'b0;
        end else begin
            picked <= modify_valid & modify_refill & (fetched != 64'd0);
        end
        picked_word <= modify_word;
        picked_bit <= lowest;
    end

    assign picked_pointer = {picked_word, encode64(picked_bit)};

    assign refilled = picked;

    // Deleted and reclaimed pointers enter the queue at their decision
    // An insert that pops such a pointer writes its key and its bucket slot
    // at the end of the second cycle after its own decision at the earliest,
    // so four cycles after a delete's decision and three after a reclaim's.
    // The freeing clear must be written before that. A delete's clear is
    // written two cycles after its decision and a reclaim's one cycle after
    // it, so neither may wait longer in its bank's write queue. The queue
    // takes the pointer while no returned pointer waits and it holds at most
    // two pointers with the refills in flight, so it shares the place of a
    // returned pointer and a refill can still land beside it.
    assign handover_room = ~clearing & (returned_count == 3'd0) & (queue_count + refills < DEPTH - 1);
    assign handed = handover_valid & handover_room;

    // Queue of prefetched pointers, a ring so that a pop moves no entry
    // The pop and the hand-over come late in the cycle and never together,
    // so they only select among counts formed beside them.
    reg  [1:0] queue_head;
    reg  [1:0] queue_tail;
    wire [2:0] queue_count_base;
    wire [1:0] queue_tail_base;

    assign queue_count_base = queue_count + (refilled ? 3'd1 : 3'd0) + (to_queue ? 3'd1 : 3'd0);
    assign queue_tail_base = queue_tail + (refilled ? 2'd1 : 2'd0) + (to_queue ? 2'd1 : 2'd0);

    always @(posedge clk) begin
        if (core_reset | clearing) begin
            queue_count <= 3'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
        end else begin
            queue_count <= handed ? queue_count_base + 3'd1 : (pop ? queue_count_base - 3'd1 : queue_count_base);
            queue_head <= queue_head + (pop ? 2'd1 : 2'd0);
            queue_tail <= handed ? queue_tail_base + 2'd1 : queue_tail_base;
        end
    end

    // Write the offered pointer whenever there is room. It only counts once
    // the delete or reclaim is decided, which keeps the decision off the data
    // enables.
    always @(posedge clk) begin
        if (refilled) begin
            queue[queue_tail] <= picked_pointer;
        end
        if (to_queue | handover_room) begin
            queue[queue_tail + (refilled ? 2'd1 : 2'd0)] <= to_queue ? returned_head : handover_pointer;
        end
    end

    assign available_next = (queue_count != 3'd0) & ~(pop & (queue_count == 3'd1)) | refilled | to_queue;
    assign spare = (queue_count >= 3'd3);
    assign head = queue[queue_head];

    // Returned pointers, two per cycle at most
    assign returned_next = returned_count - ((to_queue | to_bitmap) ? 3'd1 : 3'd0);

    always @(posedge clk) begin
        if (core_reset | clearing) begin
            returned_count <= 3'd0;
        end else begin
            returned_count <= returned_next + {2'b00, release_valid[0]} + {2'b00, release_valid[1]};
        end
    end

    always @(posedge clk) begin
        if (to_queue | to_bitmap) begin
            returned[0] <= returned[1];
            returned[1] <= returned[2];
            returned[2] <= returned[3];
        end
        if (release_valid[0]) begin
            returned[returned_next[1:0]] <= release_pointer_0;
        end
        if (release_valid[1]) begin
            returned[returned_next[1:0] + {1'b0, release_valid[0]}] <= release_pointer_1;
        end
    end

    // Bitmap steps
    always @(posedge clk) begin
        if (core_reset | clearing) begin
            read_valid <= 1'b0;
            modify_valid <= 1'b0;
            last_valid <= 1'b0;
        end else begin
            read_valid <= start_refill | to_bitmap;
            modify_valid <= read_valid;
            last_valid <= modify_valid;
        end
    end

    always @(posedge clk) begin
        if (start_refill) begin
            read_refill <= 1'b1;
            read_word <= candidate_index;
        end else begin
            read_refill <= 1'b0;
            read_word <= returned_head[10:6];
            read_bit <= returned_head[5:0];
        end
        modify_refill <= read_refill;
        modify_word <= read_word;
        modify_bit <= read_bit;
        fetched <= fresh;
        last_word <= modify_word;
        last_changed <= changed;
    end

    // Forward the write that the read of the same word could not see. A
    // word is never read in the cycle after its own read, so the write it
    // needs is always the registered one.
    always @(*) begin
        if (last_valid & (last_word == read_word)) begin
            fresh = last_changed;
        end else begin
            fresh = read_data;
        end
    end

    // The summary follows each bitmap write one cycle later. A stale summary
    // bit only costs a fetch that finds no free bit.
    always @(posedge clk) begin
        if (core_reset) begin
            summary <= 32'd0;
        end else if (clearing) begin
            summary <= 32'hFFFFFFFF;
        end else if (last_valid) begin
            summary[last_word] <= (last_changed != 64'd0);
        end
    end

    // Table clear writes every bitmap word as all free
    always @(posedge clk) begin
        if (core_reset) begin
            clearing <= 1'b0;
            clear_word <= 6'd0;
        end else if (clear & ~clearing) begin
            clearing <= 1'b1;
            clear_word <= 6'd0;
        end else if (clearing) begin
            clear_word <= clear_word + 1'b1;
            clearing <= (clear_word != 6'd31);
        end
    end

    assign clear_busy = clearing;
    assign idle = ~read_valid & ~modify_valid & ~last_valid & ~picked & (returned_count == 0);

    bitmap_ram u_bitmap (
        .clk             (clk),
        .read_enable     (start_refill | to_bitmap),
        .read_address    ({1'b0, start_refill ? candidate_index : returned_head[10:6]}),
        .write_enable    (clearing | modify_valid),
        .write_address   (clearing ? clear_word : {1'b0, modify_word}),
        .write_data      (clearing ? 64'hFFFFFFFFFFFFFFFF : changed),
        .bist_active     (bist_active),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .read_data       (read_data)
    );

endmodule
