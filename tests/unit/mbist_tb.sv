// Memory BIST and macro wrapper testbench
`timescale 1ps/1ps

module mbist_tb;

    reg clk = 1'b0;

    always #420 clk = ~clk;

    reg core_reset = 1'b1;
    reg start = 1'b0;
    reg stop = 1'b0;
    reg drained = 1'b0;

    wire         drain_request;
    wire         bist_active;
    wire         finished;
    wire         bist_running;
    wire [12:0]  bist_result;
    wire         bist_bucket_enable;
    wire         bist_key_enable;
    wire         bist_bitmap_enable;
    wire         bist_write;
    wire [10:0]  bist_address;
    wire [255:0] bist_write_data;

    // Functional ports, driven by the testbench outside BIST
    reg          bucket_enable = 1'b0;
    reg          bucket_write = 1'b0;
    reg  [7:0]   bucket_address = 8'd0;
    reg  [255:0] bucket_write_data = 256'd0;
    reg          key_enable = 1'b0;
    reg          key_write = 1'b0;
    reg  [10:0]  key_address = 11'd0;
    reg  [311:0] key_write_data = 312'd0;
    reg          bitmap_read_enable = 1'b0;
    reg  [5:0]   bitmap_read_address = 6'd0;
    reg          bitmap_write_enable = 1'b0;
    reg  [5:0]   bitmap_write_address = 6'd0;
    reg  [63:0]  bitmap_write_data = 64'd0;

    wire [255:0] bucket0_read_data;
    wire [255:0] bucket1_read_data;
    wire [311:0] key_read_data;
    wire [63:0]  bitmap_read_data;

    mbist_controller u_bist (
        .clk                (clk),
        .core_reset         (core_reset),
        .start              (start),
        .stop               (stop),
        .drain_request      (drain_request),
        .drained            (drained),
        .bist_active        (bist_active),
        .finished           (finished),
        .bist_running       (bist_running),
        .bist_result        (bist_result),
        .bist_bucket_enable (bist_bucket_enable),
        .bist_key_enable    (bist_key_enable),
        .bist_bitmap_enable (bist_bitmap_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data),
        .bucket0_read_data  (bucket0_read_data),
        .bucket1_read_data  (bucket1_read_data),
        .key_read_data      (key_read_data),
        .bitmap_read_data   (bitmap_read_data)
    );

    bucket_ram u_bucket0 (
        .clk             (clk),
        .enable          (bucket_enable),
        .write           (bucket_write),
        .address         (bucket_address),
        .write_data      (bucket_write_data),
        .bist_active     (bist_active),
        .bist_enable     (bist_bucket_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address[7:0]),
        .bist_write_data (bist_write_data),
        .read_data       (bucket0_read_data)
    );

    bucket_ram u_bucket1 (
        .clk             (clk),
        .enable          (bucket_enable),
        .write           (bucket_write),
        .address         (bucket_address),
        .write_data      (~bucket_write_data),
        .bist_active     (bist_active),
        .bist_enable     (bist_bucket_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address[7:0]),
        .bist_write_data (bist_write_data),
        .read_data       (bucket1_read_data)
    );

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_key
            key_ram u_key (
                .clk             (clk),
                .enable          (key_enable),
                .write           (key_write),
                .address         (key_address),
                .write_data      (key_write_data[slice * 39 +: 39]),
                .bist_active     (bist_active),
                .bist_enable     (bist_key_enable),
                .bist_write      (bist_write),
                .bist_address    (bist_address),
                .bist_write_data (bist_write_data[38:0]),
                .read_data       (key_read_data[slice * 39 +: 39])
            );
        end
    endgenerate

    bitmap_ram u_bitmap (
        .clk             (clk),
        .read_enable     (bitmap_read_enable),
        .read_address    (bitmap_read_address),
        .write_enable    (bitmap_write_enable),
        .write_address   (bitmap_write_address),
        .write_data      (bitmap_write_data),
        .bist_active     (bist_active),
        .bist_enable     (bist_bitmap_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address[5:0]),
        .bist_write_data (bist_write_data[63:0]),
        .read_data       (bitmap_read_data)
    );

    integer errors = 0;
    integer checks = 0;

    task check(input condition, input [8*80-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("  ERROR at %0t ps: %0s", $time, what);
            end
        end
    endtask

    // Stuck cells for the failure runs
    // A cell is forced after every clock edge, in a word near the top of
    // each macro so that the whole address range must be tested to find it.
    integer stuck_macro = -1;

    always @(posedge clk) begin
        #1;
        case (stuck_macro)
            0: u_bucket0.u_ram.mem[200][131] = 1'b1;
            1: u_bucket1.u_ram.mem[255][0] = 1'b0;
            2: g_key[0].u_key.u_ram.mem[2000][38] = 1'b1;
            3: g_key[1].u_key.u_ram.mem[2047][5] = 1'b0;
            4: g_key[2].u_key.u_ram.mem[1500][20] = 1'b1;
            5: g_key[3].u_key.u_ram.mem[1024][13] = 1'b0;
            6: g_key[4].u_key.u_ram.mem[3][26] = 1'b1;
            7: g_key[5].u_key.u_ram.mem[2046][1] = 1'b0;
            8: g_key[6].u_key.u_ram.mem[777][30] = 1'b1;
            9: g_key[7].u_key.u_ram.mem[1999][12] = 1'b0;
            10: u_bitmap.u_ram.mem[50][63] = 1'b1;
            default: begin
            end
        endcase
    end

    // Count macro operations during BIST
    integer bucket_ops = 0;
    integer key_ops = 0;
    integer bitmap_ops = 0;
    integer finished_pulses = 0;

    always @(posedge clk) begin
        if (bist_active) begin
            bucket_ops = bucket_ops + (u_bucket0.u_ram.ce_in === 1'b1);
            key_ops = key_ops + (g_key[7].u_key.u_ram.ce_in === 1'b1);
            bitmap_ops = bitmap_ops + (u_bitmap.u_ram.ren_in === 1'b1) + (u_bitmap.u_ram.wen_in === 1'b1);
        end
        if (finished === 1'b1) begin
            finished_pulses = finished_pulses + 1;
        end
    end

    task automatic pulse_start;
        begin
            @(posedge clk);
            #10;
            start = 1'b1;
            @(posedge clk);
            #10;
            start = 1'b0;
        end
    endtask

    // Run one BIST to its end and return its length
    integer active_cycles;

    task automatic run_bist;
        integer guard;
        begin
            bucket_ops = 0;
            key_ops = 0;
            bitmap_ops = 0;
            finished_pulses = 0;
            active_cycles = 0;
            drained = 1'b0;
            pulse_start;
            repeat (20) @(posedge clk);
            check(drain_request && bist_running && !bist_active, "BIST did not wait for the drain");
            #10;
            drained = 1'b1;
            guard = 0;
            while (!finished && guard < 40000) begin
                @(posedge clk);
                active_cycles = active_cycles + bist_active;
                guard = guard + 1;
            end
            check(finished === 1'b1, "BIST never finished");
            @(posedge clk);
            check(!finished && !bist_active && !drain_request, "BIST did not end cleanly");
            #10;
            drained = 1'b0;
        end
    endtask

    integer macro;
    integer count;
    reg [38:0] key_word;

    initial begin
        $display("mbist_tb: memory BIST on the macro models");
        repeat (4) @(posedge clk);
        #10;
        core_reset = 1'b0;
        repeat (4) @(posedge clk);
        check(bist_result == 13'd0 && !bist_active && !drain_request, "BIST state not cleared by reset");

        // Functional ports write whole words and read one cycle later
        $display("  functional ports");
        @(posedge clk);
        #10;
        bucket_enable = 1'b1;
        bucket_write = 1'b1;
        bucket_address = 8'd9;
        bucket_write_data = {8{32'hF0F0_1234}};
        key_enable = 1'b1;
        key_write = 1'b1;
        key_address = 11'd1234;
        key_write_data = {8{39'h55_5555_5555}};
        bitmap_write_enable = 1'b1;
        bitmap_write_address = 6'd40;
        bitmap_write_data = 64'hFFFF_0000_FFFF_0000;
        @(posedge clk);
        #10;
        bucket_write_data = {8{32'h0F0F_0001}};
        key_write_data = {8{39'h2A_AAAA_AAAA}};
        bitmap_write_data = 64'h0000_FFFF_0000_0001;
        @(posedge clk);
        #10;
        bucket_write = 1'b0;
        key_write = 1'b0;
        bitmap_write_enable = 1'b0;
        bitmap_read_enable = 1'b1;
        bitmap_read_address = 6'd40;
        @(posedge clk);
        #10;
        bucket_enable = 1'b0;
        key_enable = 1'b0;
        bitmap_read_enable = 1'b0;
        check(bucket0_read_data == {8{32'h0F0F_0001}}, "bucket bank 0 read wrong");
        check(bucket1_read_data == ~{8{32'h0F0F_0001}}, "bucket bank 1 read wrong");
        check(key_read_data == {8{39'h2A_AAAA_AAAA}}, "key store read wrong");
        check(bitmap_read_data == 64'h0000_FFFF_0000_0001, "bitmap read wrong");
        @(posedge clk);
        #10;
        check(bucket0_read_data == {8{32'h0F0F_0001}}, "bucket read data not held");

        // Clean macros pass
        $display("  BIST on clean macros");
        run_bist;
        $display("    %0d active cycles, %0d bucket, %0d key and %0d bitmap operations, result %04h",
                 active_cycles, bucket_ops, key_ops, bitmap_ops, bist_result);
        check(bist_result == 13'b00000000000_1_1, "clean BIST did not pass");
        check(bucket_ops == 256 * 14, "bucket bank operation count wrong");
        check(key_ops == 2048 * 14, "key store operation count wrong");
        check(bitmap_ops == 64 * 14, "bitmap operation count wrong");
        check(active_cycles > 28672 && active_cycles < 28700, "BIST length wrong");
        check(finished_pulses == 1, "finished was not one pulse");

        // The result stays until the next start
        repeat (100) @(posedge clk);
        check(bist_result == 13'b00000000000_1_1, "result not held");

        // Each stuck cell fails its own flag only
        $display("  BIST with one stuck cell in each macro");
        for (macro = 0; macro < 11; macro = macro + 1) begin
            stuck_macro = macro;
            run_bist;
            stuck_macro = -1;
            $display("    macro %0d: result %04h", macro, bist_result);
            check(bist_result == {11'd1 << macro, 1'b0, 1'b1}, "stuck cell gave the wrong fail flags");
        end

        // A test that the testbench itself must fail
        if ($test$plusargs("stuck_unexpected")) begin
            $display("  BIST with a stuck cell that the check does not expect");
            stuck_macro = 3;
            run_bist;
            stuck_macro = -1;
            check(bist_result == 13'b00000000000_1_1, "BIST did not pass");
        end

        // A start during BIST is ignored
        $display("  start during BIST, stop and core reset");
        fork
            run_bist;
            begin
                repeat (5000) @(posedge clk);
                pulse_start;
            end
        join
        check(bist_result == 13'b00000000000_1_1 && active_cycles < 28700, "start during BIST changed the run");

        // Stop cuts the test off at once and clears the result
        drained = 1'b0;
        pulse_start;
        repeat (5) @(posedge clk);
        #10;
        drained = 1'b1;
        repeat (5000) @(posedge clk);
        check(bist_active, "BIST not running before stop");
        #10;
        stop = 1'b1;
        @(posedge clk);
        #10;
        check(finished && !bist_active && !drain_request, "stop did not end BIST at once");
        check(bist_result == 13'd0, "stop did not clear the result");
        @(posedge clk);
        #10;
        check(!finished, "finished longer than one cycle");
        pulse_start;
        repeat (10) @(posedge clk);
        check(!drain_request, "start taken while stop is high");
        #10;
        stop = 1'b0;
        drained = 1'b0;

        // Stop during the drain also ends it with finished
        pulse_start;
        repeat (10) @(posedge clk);
        #10;
        stop = 1'b1;
        @(posedge clk);
        #10;
        check(finished && !drain_request && !bist_active, "stop during the drain not handled");
        stop = 1'b0;

        // Core reset stops BIST and clears the result
        run_bist;
        pulse_start;
        repeat (5) @(posedge clk);
        #10;
        drained = 1'b1;
        repeat (3000) @(posedge clk);
        #10;
        core_reset = 1'b1;
        @(posedge clk);
        #10;
        check(!bist_active && !drain_request && bist_result == 13'd0, "core reset did not stop BIST");
        repeat (16) @(posedge clk);
        #10;
        core_reset = 1'b0;
        drained = 1'b0;

        // BIST runs again after the reset
        run_bist;
        check(bist_result == 13'b00000000000_1_1, "BIST after core reset did not pass");

        $display("mbist_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS mbist_tb");
        end else begin
            $display("FAIL mbist_tb");
        end
        $finish;
    end

    initial begin
        #1_000_000_000;
        $display("FAIL mbist_tb (time-out)");
        $finish;
    end

endmodule
