// Hash and cookie path testbench

`timescale 1ns / 1ps

module cookie_path_tb;

    localparam integer MAX_CASES = 2048;
    localparam integer HASH_LATENCY = 2;
    localparam integer COOKIE_LATENCY = 9;
    localparam integer TABLE_CYCLE = 4;

    reg clk = 1'b0;
    reg core_reset = 1'b1;

    always #0.42 clk = ~clk;

    // Request and table inputs
    reg         in_valid = 1'b0;
    reg [295:0] in_tuple = 296'd0;
    reg [7:0]   in_flags = 8'd0;
    reg [31:0]  in_ack = 32'd0;
    reg [1:0]   in_mss = 2'd0;
    reg [15:0]  in_time = 16'd0;
    reg [127:0] secret = 128'd0;
    reg [5:0]   in_table_backend = 6'd0;

    wire        hash_valid;
    wire [7:0]  hash_index;
    wire [7:0]  hash_alt_index;
    wire [19:0] hash_fingerprint;
    wire [6:0]  hash_backend_index;

    wire        cookie_valid;
    wire [31:0] cookie;
    wire        cookie_ok;
    wire [5:0]  cookie_backend;

    flow_hash hash (
        .clk               (clk),
        .in_valid          (in_valid),
        .in_tuple          (in_tuple),
        .out_valid         (hash_valid),
        .out_index         (hash_index),
        .out_alt_index     (hash_alt_index),
        .out_fingerprint   (hash_fingerprint),
        .out_backend_index (hash_backend_index)
    );

    cookie_unit dut (
        .clk                (clk),
        .core_reset         (core_reset),
        .in_valid           (in_valid),
        .in_tuple           (in_tuple),
        .in_flags           (in_flags),
        .in_ack             (in_ack),
        .in_mss             (in_mss),
        .in_time            (in_time),
        .secret             (secret),
        .in_table_backend   (in_table_backend),
        .out_valid          (cookie_valid),
        .out_cookie         (cookie),
        .out_cookie_ok      (cookie_ok),
        .out_cookie_backend (cookie_backend)
    );

    // Vector storage
    reg [295:0] case_tuple [0:MAX_CASES-1];
    reg [7:0]   case_flags [0:MAX_CASES-1];
    reg [31:0]  case_ack [0:MAX_CASES-1];
    reg [1:0]   case_mss [0:MAX_CASES-1];
    reg [15:0]  case_time [0:MAX_CASES-1];
    reg [127:0] case_secret [0:MAX_CASES-1];
    reg [5:0]   case_table_backend [0:MAX_CASES-1];
    reg [3:0]   case_gap [0:MAX_CASES-1];
    reg [7:0]   expect_index [0:MAX_CASES-1];
    reg [7:0]   expect_alt_index [0:MAX_CASES-1];
    reg [19:0]  expect_fingerprint [0:MAX_CASES-1];
    reg [6:0]   expect_backend_index [0:MAX_CASES-1];
    reg [31:0]  expect_cookie [0:MAX_CASES-1];
    reg         expect_cookie_ok [0:MAX_CASES-1];
    reg [5:0]   expect_cookie_backend [0:MAX_CASES-1];
    integer     issue_cycle [0:MAX_CASES-1];

    integer case_count = 0;
    integer issued = 0;
    integer wait_cycles;
    integer errors = 0;
    integer cycle = 0;
    integer hash_seen = 0;
    integer cookie_seen = 0;
    integer accepted_seen = 0;

    // Load the vectors
    reg [8*64-1:0]   vector_file;
    reg [8*240-1:0]  line;
    reg [8*32-1:0]   kind;
    integer file;
    integer fields;
    integer character;

    reg [295:0] read_tuple;
    reg [31:0]  read_flags, read_ack, read_mss, read_time, read_table_backend, read_gap;
    reg [127:0] read_secret;
    reg [31:0]  read_index, read_alt_index, read_fingerprint, read_backend_index;
    reg [31:0]  read_cookie, read_cookie_ok, read_cookie_backend;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/cases/cookie_path_vectors.txt";
        end
        file = $fopen(vector_file, "r");
        if (file == 0) begin
            $display("FAIL cookie_path_tb cannot open %0s", vector_file);
            $finish;
        end
        while (!$feof(file)) begin
            // Skip comment lines, then read one case
            character = $fgetc(file);
            while (character == "#") begin
                fields = $fgets(line, file);
                character = $fgetc(file);
            end
            if (character != -1) begin
                fields = $ungetc(character, file);
            end
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %s\n",
                             read_tuple, read_flags, read_ack, read_mss, read_time, read_secret,
                             read_table_backend, read_gap, read_index, read_alt_index,
                             read_fingerprint, read_backend_index, read_cookie, read_cookie_ok,
                             read_cookie_backend, kind);
            if (fields == 16) begin
                case_tuple[case_count] = read_tuple;
                case_flags[case_count] = read_flags[7:0];
                case_ack[case_count] = read_ack;
                case_mss[case_count] = read_mss[1:0];
                case_time[case_count] = read_time[15:0];
                case_secret[case_count] = read_secret;
                case_table_backend[case_count] = read_table_backend[5:0];
                case_gap[case_count] = read_gap[3:0];
                expect_index[case_count] = read_index[7:0];
                expect_alt_index[case_count] = read_alt_index[7:0];
                expect_fingerprint[case_count] = read_fingerprint[19:0];
                expect_backend_index[case_count] = read_backend_index[6:0];
                expect_cookie[case_count] = read_cookie;
                expect_cookie_ok[case_count] = read_cookie_ok[0];
                expect_cookie_backend[case_count] = read_cookie_backend[5:0];
                case_count = case_count + 1;
            end
        end
        $fclose(file);
        $display("loaded %0d cases from %0s", case_count, vector_file);
        if (case_count == 0) begin
            $display("FAIL cookie_path_tb no cases");
            $finish;
        end

        // Flip one expected bit to show that the compare can fail
        if ($test$plusargs("inject_error")) begin
            expect_cookie[0] = expect_cookie[0] ^ 32'h1;
            $display("note: expected cookie of case 0 flipped");
        end
    end

    // Count cycles
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Drive the table entry four cycles after each request
    reg [5:0] table_pipe [1:TABLE_CYCLE];
    integer stage;

    always @(posedge clk) begin
        table_pipe[1] <= (in_valid ? case_table_backend[issued] : 6'bx);
        for (stage = 2; stage <= TABLE_CYCLE; stage = stage + 1) begin
            table_pipe[stage] <= table_pipe[stage - 1];
        end
    end

    always @(negedge clk) begin
        in_table_backend <= table_pipe[TABLE_CYCLE];
    end

    // Issue the requests, one every two cycles plus each case's gap

    initial begin
        repeat (5) @(negedge clk);
        core_reset = 1'b0;
        repeat (3) @(negedge clk);
        while (issued < case_count) begin
            in_valid = 1'b1;
            in_tuple = case_tuple[issued];
            in_flags = case_flags[issued];
            in_ack = case_ack[issued];
            in_mss = case_mss[issued];
            in_time = case_time[issued];
            secret = case_secret[issued];
            issue_cycle[issued] = cycle;
            @(negedge clk);
            // Scramble the inputs between requests to catch a missed capture
            in_valid = 1'b0;
            in_tuple = {$random, $random, $random, $random, $random, $random, $random, $random, $random, 8'd0} ^ $random;
            in_flags = $random;
            in_ack = $random;
            in_mss = $random;
            in_time = $random;
            for (wait_cycles = 0; wait_cycles < case_gap[issued]; wait_cycles = wait_cycles + 1) begin
                @(negedge clk);
            end
            issued = issued + 1;
            if (issued % 100 == 0) begin
                $display("issued %0d of %0d requests", issued, case_count);
            end
            @(negedge clk);
        end
        in_valid = 1'b0;
    end

    // Check the flow hash
    always @(negedge clk) begin
        if (!core_reset && hash_valid === 1'b1) begin
            if (hash_seen >= case_count) begin
                $display("error: extra hash result in cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                if (cycle != issue_cycle[hash_seen] + HASH_LATENCY) begin
                    $display("error: case %0d hash in cycle %0d, issued in %0d", hash_seen, cycle, issue_cycle[hash_seen]);
                    errors = errors + 1;
                end
                if (hash_index !== expect_index[hash_seen]
                    || hash_alt_index !== expect_alt_index[hash_seen]
                    || hash_fingerprint !== expect_fingerprint[hash_seen]
                    || hash_backend_index !== expect_backend_index[hash_seen]) begin
                    $display("error: case %0d hash %h %h %h %h, expected %h %h %h %h", hash_seen,
                             hash_index, hash_alt_index, hash_fingerprint, hash_backend_index,
                             expect_index[hash_seen], expect_alt_index[hash_seen],
                             expect_fingerprint[hash_seen], expect_backend_index[hash_seen]);
                    errors = errors + 1;
                end
            end
            hash_seen = hash_seen + 1;
        end
    end

    // Check the cookie outputs
    always @(negedge clk) begin
        if (!core_reset && cookie_valid === 1'b1) begin
            if (cookie_seen >= case_count) begin
                $display("error: extra cookie result in cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                if (cycle != issue_cycle[cookie_seen] + COOKIE_LATENCY) begin
                    $display("error: case %0d cookie in cycle %0d, issued in %0d", cookie_seen, cycle, issue_cycle[cookie_seen]);
                    errors = errors + 1;
                end
                if (cookie !== expect_cookie[cookie_seen]
                    || cookie_ok !== expect_cookie_ok[cookie_seen]
                    || cookie_backend !== expect_cookie_backend[cookie_seen]) begin
                    $display("error: case %0d cookie %h ok %b backend %h, expected %h ok %b backend %h", cookie_seen,
                             cookie, cookie_ok, cookie_backend, expect_cookie[cookie_seen],
                             expect_cookie_ok[cookie_seen], expect_cookie_backend[cookie_seen]);
                    errors = errors + 1;
                end
                accepted_seen = accepted_seen + (cookie_ok === 1'b1);
            end
            cookie_seen = cookie_seen + 1;
            if (cookie_seen % 100 == 0) begin
                $display("checked %0d cookie results, %0d errors", cookie_seen, errors);
            end
        end
    end

    // Finish when every result is in, or time out
    initial begin
        wait (case_count > 0 && cookie_seen == case_count && hash_seen == case_count);
        repeat (20) @(negedge clk);
        $display("hash results %0d, cookie results %0d, accepted cookies %0d", hash_seen, cookie_seen, accepted_seen);
        if (errors == 0 && cookie_seen == case_count && hash_seen == case_count) begin
            $display("PASS cookie_path_tb %0d cases", case_count);
        end else begin
            $display("FAIL cookie_path_tb %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL cookie_path_tb timeout, %0d hash and %0d cookie results of %0d", hash_seen, cookie_seen, case_count);
        $finish;
    end

endmodule
