// Memory BIST controller

module mbist_controller (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         start,
    input  wire         stop,
    output reg          drain_request,
    input  wire         drained,
    output reg          bist_active,
    output reg          finished,
    output wire         bist_running,
    output wire [12:0]  bist_result,

    output reg          bist_bucket_enable,
    output reg          bist_key_enable,
    output reg          bist_bitmap_enable,
    output reg          bist_write,
    output reg  [10:0]  bist_address,
    output wire [255:0] bist_write_data,

    input  wire [255:0] bucket0_read_data,
    input  wire [255:0] bucket1_read_data,
    input  wire [311:0] key_read_data,
    input  wire [63:0]  bitmap_read_data
);

    localparam [3:0]  LAST_ELEMENT = 4'd9;
    localparam [10:0] TOP_ADDRESS = 11'd2047;

    // Test sequence
    // Elements 0 to 3 are the checkerboard (write, read, write inverse, read
    // inverse) and 4 to 9 are March C-:
    // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
    reg [3:0]  element;
    reg        step;
    reg [10:0] address;
    reg        issuing;
    reg        flushing;
    reg [1:0]  flush_count;

    wire element_write_only;
    wire element_two_ops;
    wire element_descending;
    wire element_checker;
    wire element_base;
    wire next_descending;
    wire last_address;
    wire last_op;
    wire op_write;
    wire op_value;

    assign element_write_only = (element == 4'd0) | (element == 4'd2) | (element == 4'd4);
    assign element_two_ops = (element >= 4'd5) & (element <= 4'd8);
    assign element_descending = (element == 4'd7) | (element == 4'd8);
    assign element_checker = (element <= 4'd3);
    assign element_base = (element == 4'd2) | (element == 4'd3) | (element == 4'd6) | (element == 4'd8);
    assign next_descending = (element == 4'd6) | (element == 4'd7);

    assign last_address = element_descending ? (address == 11'd0) : (address == TOP_ADDRESS);
    assign last_op = (step | ~element_two_ops) & last_address & (element == LAST_ELEMENT);

    // The second op of a pair writes the inverse of what the first one read
    assign op_write = element_write_only | step;
    assign op_value = element_base ^ step;

    // Run control
    wire begin_test;
    wire end_test;
    wire abort;

    assign begin_test = drain_request & ~bist_active & drained;
    assign end_test = flushing & (flush_count == 2'd0);
    assign abort = stop & drain_request;

    always @(posedge clk) begin
        if (core_reset) begin
            drain_request <= 1'b0;
            bist_active <= 1'b0;
            finished <= 1'b0;
        end else if (abort | end_test) begin
            drain_request <= 1'b0;
            bist_active <= 1'b0;
            finished <= 1'b1;
        end else begin
            finished <= 1'b0;
            if (start & ~drain_request & ~stop) begin
                drain_request <= 1'b1;
            end
            if (begin_test) begin
                bist_active <= 1'b1;
            end
        end
    end

    assign bist_running = drain_request;

    // Step through elements and addresses
    always @(posedge clk) begin
        if (core_reset | abort) begin
            issuing <= 1'b0;
            flushing <= 1'b0;
            flush_count <= 2'd0;
        end else if (begin_test) begin
            issuing <= 1'b1;
            element <= 4'd0;
            step <= 1'b0;
            address <= 11'd0;
        end else if (issuing) begin
            if (element_two_ops & ~step) begin
                step <= 1'b1;
            end else begin
                step <= 1'b0;
                if (last_op) begin
                    issuing <= 1'b0;
                    flushing <= 1'b1;
                    flush_count <= 2'd3;
                end else if (last_address) begin
                    element <= element + 4'd1;
                    address <= next_descending ? TOP_ADDRESS : 11'd0;
                end else if (element_descending) begin
                    address <= address - 11'd1;
                end else begin
                    address <= address + 11'd1;
                end
            end
        end else if (flushing) begin
            if (flush_count == 2'd0) begin
                flushing <= 1'b0;
            end else begin
                flush_count <= flush_count - 2'd1;
            end
        end
    end

    // Macro operations
    // Checkerboard data alternates between neighbouring bits and between
    // neighbouring words, so every word is built from an even and an odd bit.
    reg data_even;
    reg data_odd;

    always @(posedge clk) begin
        if (core_reset | ~issuing) begin
            bist_bucket_enable <= 1'b0;
            bist_key_enable <= 1'b0;
            bist_bitmap_enable <= 1'b0;
            bist_write <= 1'b0;
        end else begin
            bist_bucket_enable <= (address[10:8] == 3'd0);
            bist_key_enable <= 1'b1;
            bist_bitmap_enable <= (address[10:6] == 5'd0);
            bist_write <= op_write;
        end
    end

    always @(posedge clk) begin
        bist_address <= address;
        data_even <= op_value ^ (element_checker & address[0]);
        data_odd <= op_value ^ (element_checker & ~address[0]);
    end

    assign bist_write_data = {128{data_odd, data_even}};

    // Read data arrives one cycle after the read
    reg expect_even;
    reg expect_odd;
    reg check_bucket_first;
    reg check_key_first;
    reg check_bitmap_first;

    always @(posedge clk) begin
        expect_even <= data_even;
        expect_odd <= data_odd;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            check_bucket_first <= 1'b0;
            check_key_first <= 1'b0;
            check_bitmap_first <= 1'b0;
        end else begin
            check_bucket_first <= bist_bucket_enable & ~bist_write;
            check_key_first <= bist_key_enable & ~bist_write;
            check_bitmap_first <= bist_bitmap_enable & ~bist_write;
        end
    end

    // Compare in groups first, then reduce the groups one cycle later
    wire [255:0] expected_word;
    wire [255:0] bucket0_mismatch;
    wire [255:0] bucket1_mismatch;
    wire [63:0]  bitmap_mismatch;
    reg  [15:0]  bucket0_group;
    reg  [15:0]  bucket1_group;
    reg  [23:0]  key_group;
    reg  [3:0]   bitmap_group;

    assign expected_word = {128{expect_odd, expect_even}};
    assign bucket0_mismatch = bucket0_read_data ^ expected_word;
    assign bucket1_mismatch = bucket1_read_data ^ expected_word;
    assign bitmap_mismatch = bitmap_read_data ^ expected_word[63:0];

    genvar group;
    genvar slice;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_bucket_group
            always @(posedge clk) begin
                bucket0_group[group] <= |bucket0_mismatch[group * 16 +: 16];
                bucket1_group[group] <= |bucket1_mismatch[group * 16 +: 16];
            end
        end

        for (slice = 0; slice < 8; slice = slice + 1) begin : g_key_slice
            wire [38:0] slice_mismatch;

            assign slice_mismatch = key_read_data[slice * 39 +: 39] ^ expected_word[38:0];

            for (group = 0; group < 3; group = group + 1) begin : g_key_group
                always @(posedge clk) begin
                    key_group[slice * 3 + group] <= |slice_mismatch[group * 13 +: 13];
                end
            end
        end

        for (group = 0; group < 4; group = group + 1) begin : g_bitmap_group
            always @(posedge clk) begin
                bitmap_group[group] <= |bitmap_mismatch[group * 16 +: 16];
            end
        end
    endgenerate

    reg check_bucket;
    reg check_key;
    reg check_bitmap;

    always @(posedge clk) begin
        if (core_reset) begin
            check_bucket <= 1'b0;
            check_key <= 1'b0;
            check_bitmap <= 1'b0;
        end else begin
            check_bucket <= check_bucket_first;
            check_key <= check_key_first;
            check_bitmap <= check_bitmap_first;
        end
    end

    // Fail flags and result
    reg [10:0] fail;
    reg        done;
    reg        pass;
    wire       clear_result;

    assign clear_result = stop | (start & ~drain_request);

    always @(posedge clk) begin
        if (core_reset | clear_result) begin
            fail <= 11'd0;
        end else if (bist_active) begin
            fail[0] <= fail[0] | (check_bucket & (|bucket0_group));
            fail[1] <= fail[1] | (check_bucket & (|bucket1_group));
            fail[2] <= fail[2] | (check_key & (|key_group[2:0]));
            fail[3] <= fail[3] | (check_key & (|key_group[5:3]));
            fail[4] <= fail[4] | (check_key & (|key_group[8:6]));
            fail[5] <= fail[5] | (check_key & (|key_group[11:9]));
            fail[6] <= fail[6] | (check_key & (|key_group[14:12]));
            fail[7] <= fail[7] | (check_key & (|key_group[17:15]));
            fail[8] <= fail[8] | (check_key & (|key_group[20:18]));
            fail[9] <= fail[9] | (check_key & (|key_group[23:21]));
            fail[10] <= fail[10] | (check_bitmap & (|bitmap_group));
        end
    end

    always @(posedge clk) begin
        if (core_reset | clear_result) begin
            done <= 1'b0;
            pass <= 1'b0;
        end else if (end_test) begin
            done <= 1'b1;
            pass <= ~(|fail);
        end
    end

    assign bist_result = {fail, pass, done};

endmodule
