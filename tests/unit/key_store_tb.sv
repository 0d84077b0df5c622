// Key-store port share testbench
`timescale 1ps/1ps

module key_store_tb;

    localparam SLOTS = 4;
    localparam LOOKUP_POINTER = 11'd0;
    localparam SCRUB_POINTER = 11'd100;

    reg clk = 1'b0;

    always #420 clk = ~clk;

    reg                core_reset = 1'b1;
    reg                advance_even = 1'b0;
    reg  [2*SLOTS-1:0] candidate_mask = 0;
    reg  [295:0]       tuple = 296'd0;
    reg                write_capture = 1'b0;
    reg                write_commit = 1'b0;
    reg                write_all = 1'b0;
    reg  [10:0]        write_pointer = 11'd0;
    reg  [295:0]       write_tuple = 296'd0;
    reg  [5:0]         write_backend = 6'd0;
    reg  [9:0]         write_time = 10'd0;
    reg                scrub_request = 1'b0;
    reg  [10:0]        scrub_pointer = 11'd0;

    wire [2*SLOTS-1:0] result_mask;
    wire [10:0]        result_pointer;
    wire [5:0]         result_backend;
    wire [9:0]         result_time;
    wire               key_hold;
    wire               sequencer_busy;
    wire               scrub_grant;
    wire               scrub_valid;
    wire [9:0]         scrub_time;
    wire [311:0]       read_data;

    key_store #(.SLOTS(SLOTS)) u_key_store (
        .clk                (clk),
        .core_reset         (core_reset),
        .advance_even       (advance_even),
        .candidate_mask     (candidate_mask),
        .candidate_pointers ({2*SLOTS{LOOKUP_POINTER}}),
        .tuple              (tuple),
        .result_mask        (result_mask),
        .result_pointer     (result_pointer),
        .result_backend     (result_backend),
        .result_time        (result_time),
        .key_hold           (key_hold),
        .sequencer_busy     (sequencer_busy),
        .write_capture      (write_capture),
        .write_commit       (write_commit),
        .write_all          (write_all),
        .write_pointer      (write_pointer),
        .write_tuple        (write_tuple),
        .write_backend      (write_backend),
        .write_time         (write_time),
        .scrub_request      (scrub_request),
        .scrub_pointer      (scrub_pointer),
        .scrub_grant        (scrub_grant),
        .scrub_valid        (scrub_valid),
        .scrub_time         (scrub_time),
        .bist_active        (1'b0),
        .bist_enable        (1'b0),
        .bist_write         (1'b0),
        .bist_address       (11'd0),
        .bist_write_data    (39'd0),
        .read_data          (read_data)
    );

    integer checks = 0;
    integer errors = 0;
    integer grants = 0;
    integer holds = 0;
    integer stream_grants = 0;
    integer stream_holds = 0;

    task check(input condition, input [8*100-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("  ERROR at %0t ps: %0s", $time, what);
            end
        end
    endtask

    // One cycle: outputs are sampled mid-cycle, the next inputs are set after the edge
    task tick;
        begin
            @(negedge clk);
            if (scrub_grant === 1'b1) grants = grants + 1;
            if (key_hold === 1'b1) holds = holds + 1;
            @(posedge clk);
            #1;
        end
    endtask

    task idle_inputs;
        begin
            advance_even = 1'b0;
            candidate_mask = 0;
            write_capture = 1'b0;
            write_commit = 1'b0;
            write_all = 1'b0;
        end
    endtask

    // Read one insert time through the scrubber's port on an idle port
    task read_time(input [10:0] pointer, output [9:0] value);
        integer waited;
        begin
            scrub_request = 1'b1;
            scrub_pointer = pointer;
            waited = 0;
            while (scrub_grant !== 1'b1 && waited < 40) begin
                tick;
                waited = waited + 1;
            end
            tick;
            scrub_request = 1'b0;
            waited = 0;
            while (scrub_valid !== 1'b1 && waited < 10) begin
                tick;
                waited = waited + 1;
            end
            check(scrub_valid === 1'b1, "time read did not return");
            value = scrub_time;
            tick;
        end
    endtask

    // Insert one entry with its time on an idle port
    task insert(input [10:0] pointer, input [9:0] value);
        begin
            write_capture = 1'b1;
            write_commit = 1'b1;
            write_all = 1'b1;
            write_pointer = pointer;
            write_tuple = {285'd0, pointer};
            write_backend = 6'd5;
            write_time = value;
            tick;
            idle_inputs;
            repeat (4) tick;
        end
    endtask

    // Decisions two cycles apart while lookups keep the port busy and the
    // scrubber waits for a time read. kind[k] is 0 for a decision without a
    // write, 1 for a renewal and 2 for an insert, of pointer first + k at
    // time value. spacing is 2 for lookups with one candidate, which leave
    // the other phase to the writes, or 4 for lookups with three candidates,
    // which leave one cycle in four.
    task stream(input integer count, input [8*64-1:0] kinds, input [10:0] first, input [9:0] value, input integer spacing);
        integer cycle;
        integer decision;
        integer kind;
        begin
            grants = 0;
            holds = 0;
            scrub_pointer = SCRUB_POINTER;
            decision = 0;
            for (cycle = 0; cycle < 2 * count + 2; cycle = cycle + 1) begin
                idle_inputs;
                scrub_request = (cycle > 0);
                if (cycle % spacing == 0) begin
                    advance_even = 1'b1;
                    candidate_mask = (spacing == 2) ? 8'b0000_0001 : 8'b0000_0111;
                end
                if (cycle % 2 == 1 && decision < count) begin
                    kind = kinds[8*decision +: 8];
                    write_capture = 1'b1;
                    write_commit = (kind != 0);
                    write_all = (kind == 2);
                    write_pointer = first + decision;
                    write_tuple = {285'd0, first + decision};
                    write_backend = 6'd9;
                    write_time = value;
                    decision = decision + 1;
                end
                tick;
            end
            stream_grants = grants;
            stream_holds = holds;
            idle_inputs;
            scrub_request = 1'b0;
            repeat (12) tick;
        end
    endtask

    integer k;
    integer dropped;
    integer first_drop;
    reg [9:0] value;
    reg [8*64-1:0] kinds;

    initial begin
        $display("key_store_tb: share of the key-store port between lookups, writes and the scrubber");
        repeat (4) tick;
        core_reset = 1'b0;
        repeat (4) tick;

        // Insert 40 entries at time 1
        for (k = 1; k <= 40; k = k + 1) insert(k, 10'd1);
        for (k = 1; k <= 40; k = k + 1) begin
            read_time(k, value);
            check(value == 10'd1, "an insert's time was not written");
        end

        $display("  renewals two cycles apart while the scrubber waits");
        for (k = 0; k < 16; k = k + 1) kinds[8*k +: 8] = 8'd1;
        stream(16, kinds, 11'd1, 10'd7, 2);
        dropped = 0;
        first_drop = -1;
        for (k = 0; k < 16; k = k + 1) begin
            read_time(1 + k, value);
            check(value == 10'd7 || value == 10'd1, "a renewal left an unknown time");
            if (value == 10'd1) begin
                dropped = dropped + 1;
                if (first_drop < 0) first_drop = k;
            end
        end
        $display("    %0d of 16 renewals dropped, the first at decision %0d, %0d grants, %0d hold cycles",
                 dropped, first_drop, stream_grants, stream_holds);
        check(dropped > 0, "the scrubber took no renewal's cycle");
        check(first_drop < 0 || first_drop >= 4, "a renewal was dropped before four writing decisions");
        check(dropped == stream_grants, "a grant without a dropped renewal, or a drop without a grant");
        check(stream_holds == 0, "the pipeline was held while renewals could give way");

        $display("  renewals after decisions without a write");
        for (k = 0; k < 16; k = k + 1) kinds[8*k +: 8] = (k % 2 == 0) ? 8'd0 : 8'd1;
        stream(16, kinds, 11'd17, 10'd8, 4);
        dropped = 0;
        for (k = 1; k < 16; k = k + 2) begin
            read_time(17 + k, value);
            if (value != 10'd8) dropped = dropped + 1;
        end
        $display("    %0d of 8 renewals dropped, %0d grants, %0d hold cycles", dropped, stream_grants, stream_holds);
        check(dropped == 0, "a renewal was dropped that did not follow four writing decisions");
        check(stream_holds > 0, "the waiting scrubber did not hold the pipeline");

        $display("  inserts after four renewals while the scrubber waits");
        for (k = 0; k < 16; k = k + 1) kinds[8*k +: 8] = (k < 4) ? 8'd1 : 8'd2;
        stream(16, kinds, 11'd33, 10'd9, 2);
        dropped = 0;
        for (k = 4; k < 16; k = k + 1) begin
            read_time(33 + k, value);
            if (value != 10'd9) dropped = dropped + 1;
        end
        $display("    %0d of 12 inserts not written, %0d grants, %0d hold cycles", dropped, stream_grants, stream_holds);
        check(dropped == 0, "an insert's write gave way to the scrubber");
        check(stream_holds > 0, "the waiting scrubber did not hold the pipeline");

        $display("key_store_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0)
            $display("PASS key_store_tb");
        else
            $display("FAIL key_store_tb");
        $finish;
    end

    initial begin
        #50000000;
        $display("FAIL key_store_tb (time-out)");
        $finish;
    end

endmodule
