// TAP and BIST start crossing testbench
`timescale 1ps/1ps

module tap_tb;

    // Core clock at 840 ps and an unrelated 20 ns test clock
    reg clk = 1'b0;
    reg jtag_tck = 1'b0;

    always #420 clk = ~clk;

    initial begin
        #3333;
        forever #10000 jtag_tck = ~jtag_tck;
    end

    reg         rst_n = 1'b0;
    reg         jtag_trst_n = 1'b0;
    reg         jtag_tms = 1'b1;
    reg         jtag_tdi = 1'b0;
    reg         clear_running = 1'b0;
    reg  [12:0] bist_result = 13'd0;
    wire        jtag_tdo;
    wire        jtag_tdo_en;
    wire        bist_start_toggle;
    wire        core_reset;
    wire        start;
    wire        stop;

    reset_sync u_core_reset (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset         (core_reset)
    );

    tap_controller u_tap (
        .jtag_tck          (jtag_tck),
        .jtag_trst_n       (jtag_trst_n),
        .jtag_tms          (jtag_tms),
        .jtag_tdi          (jtag_tdi),
        .jtag_tdo          (jtag_tdo),
        .jtag_tdo_en       (jtag_tdo_en),
        .bist_start_toggle (bist_start_toggle),
        .bist_result       (bist_result)
    );

    // A broken build keeps the TAP reset away from the core side
`ifdef FAULT_NO_TAP_RESET_IN_CORE
    wire core_trst_n = 1'b1;
`else
    wire core_trst_n = jtag_trst_n;
`endif

    tap_core_sync u_core_sync (
        .clk               (clk),
        .core_reset        (core_reset),
        .jtag_trst_n       (core_trst_n),
        .bist_start_toggle (bist_start_toggle),
        .clear_running     (clear_running),
        .start             (start),
        .stop              (stop)
    );

    integer errors = 0;
    integer checks = 0;
    integer starts = 0;

    task check(input condition, input [8*80-1:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("  ERROR at %0t ps: %0s", $time, what);
            end
        end
    endtask

    // Count start pulses seen by the core
    always @(posedge clk) begin
        if (start === 1'b1) begin
            starts = starts + 1;
        end
    end

    // TDO enable only in the shift states
    always @(posedge jtag_tck) begin
        if (jtag_trst_n) begin
            check(jtag_tdo_en == ((u_tap.state == 4'h2) || (u_tap.state == 4'hA)), "tdo_en not high exactly in the shift states");
        end
    end

    // One TCK cycle: drive on the falling edge, sample TDO on the rising edge
    reg tdo_sample;

    task automatic tck_cycle(input tms, input tdi);
        begin
            @(negedge jtag_tck);
            jtag_tms = tms;
            jtag_tdi = tdi;
            @(posedge jtag_tck);
            tdo_sample = jtag_tdo;
        end
    endtask

    task automatic reset_by_tms;
        integer count;
        begin
            for (count = 0; count < 5; count = count + 1) begin
                tck_cycle(1'b1, 1'b0);
            end
            tck_cycle(1'b0, 1'b0);
        end
    endtask

    // Shift an instruction from Run-Test/Idle and return to it, capturing what comes out
    reg [3:0] ir_out;

    task automatic load_ir(input [3:0] code);
        integer index;
        begin
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b0, 1'b0);
            tck_cycle(1'b0, 1'b0);
            for (index = 0; index < 4; index = index + 1) begin
                tck_cycle(index == 3, code[index]);
                ir_out[index] = tdo_sample;
            end
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b0, 1'b0);
        end
    endtask

    // Shift a data register of up to 40 bits from Run-Test/Idle and return to it
    reg [39:0] dr_out;

    task automatic shift_dr(input integer length, input [39:0] data_in);
        integer index;
        begin
            dr_out = 40'd0;
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b0, 1'b0);
            tck_cycle(1'b0, 1'b0);
            for (index = 0; index < length; index = index + 1) begin
                tck_cycle(index == length - 1, data_in[index]);
                dr_out[index] = tdo_sample;
            end
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b0, 1'b0);
        end
    endtask

    task automatic tap_reset_pin;
        begin
            @(negedge jtag_tck);
            jtag_trst_n = 1'b0;
            repeat (2) @(posedge jtag_tck);
            repeat (16) @(posedge clk);
            #100;
            jtag_trst_n = 1'b1;
            tck_cycle(1'b0, 1'b0);
        end
    endtask

    // Change the result with the early bits 400 ps before a TCK edge and the
    // rest 400 ps after it, the edge being the given one of a DR scan that
    // starts at the same time, and check what the scan captures. Each bit
    // has a synchronizer of its own, so that edge takes a mix of the two.
    // As in the core, done is low between two results. The old result stands
    // for settle edges before the change.
    task automatic skewed_change(input [12:0] old_result, input [12:0] new_result, input [12:0] early, input integer settle,
                                 input integer position);
        begin
            bist_result = 13'd0;
            repeat (4) @(posedge jtag_tck);
            bist_result = old_result;
            repeat (settle) @(posedge jtag_tck);
            fork
                shift_dr(13, 40'd0);
                begin
                    repeat (position) @(posedge jtag_tck);
                    @(negedge jtag_tck);
                    #9600;
                    bist_result = (old_result & ~early) | (new_result & early);
                    #800;
                    bist_result = new_result;
                end
            join
            check(dr_out[12:0] == old_result || dr_out[12:0] == new_result || dr_out[0] == 1'b0,
                  "capture mixes two BIST results with done set");
            if (dr_out[12:0] != old_result && dr_out[12:0] != new_result && dr_out[0] == 1'b1) begin
                $display("    %04h for %0d edges, then %04h at edge %0d: captured %04h", old_result, settle, new_result, position,
                         dr_out[12:0]);
            end
            repeat (8) @(posedge jtag_tck);
            shift_dr(13, 40'd0);
            check(dr_out[12:0] == new_result, "settled BIST result not captured");
        end
    endtask

    integer index;
    integer starts_before;
    integer code;
    integer settle_edges;

    initial begin
        $display("tap_tb: TAP and BIST start crossing");
        repeat (4) @(posedge jtag_tck);
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        jtag_trst_n = 1'b1;
        tck_cycle(1'b0, 1'b0);
        repeat (10) @(posedge clk);

        // IDCODE is selected after reset
        $display("  IDCODE after TAP reset");
        shift_dr(32, 40'd0);
        check(dr_out[31:0] == 32'h1F7A00D3, "IDCODE wrong after reset");
        $display("    read %08h", dr_out[31:0]);

        // Capture-IR loads 0001
        load_ir(4'b0001);
        check(ir_out == 4'b0001, "Capture-IR value wrong");
        shift_dr(32, 40'd0);
        check(dr_out[31:0] == 32'h1F7A00D3, "IDCODE wrong after loading it");

        // BYPASS delays TDI by one cycle
        $display("  BYPASS and unused codes");
        load_ir(4'b1111);
        shift_dr(24, 40'hA5C3F0);
        check(dr_out[0] == 1'b0, "bypass did not capture 0");
        check(dr_out[23:1] == 23'h25C3F0, "bypass path not one cycle");
        for (code = 0; code < 16; code = code + 1) begin
            if (code != 1 && code != 9) begin
                load_ir(code);
                shift_dr(8, 40'h96);
                check(dr_out[7:0] == {7'h16, 1'b0}, "unused code not in bypass");
            end
        end

        // TMS held high resets the TAP to IDCODE
        load_ir(4'b1111);
        reset_by_tms;
        shift_dr(32, 40'd0);
        check(dr_out[31:0] == 32'h1F7A00D3, "IDCODE not selected after TMS reset");

        // RUNBIST starts BIST once and reads the result
        $display("  RUNBIST start and result");
        starts_before = starts;
        load_ir(4'b1001);
        repeat (40) @(posedge clk);
        check(starts == starts_before + 1, "RUNBIST did not start BIST exactly once");
        bist_result = 13'h1ABD;
        repeat (4) @(posedge jtag_tck);
        shift_dr(13, 40'd0);
        check(dr_out[12:0] == 13'h1ABD, "BIST result capture wrong");
        $display("    result %04h", dr_out[12:0]);
        shift_dr(16, 40'hFFFF);
        check(dr_out[12:0] == 13'h1ABD && dr_out[15:13] == 3'b111, "RUNBIST register is not 13 bits");
        check(starts == starts_before + 1, "data shift under RUNBIST started BIST");
        load_ir(4'b1001);
        repeat (40) @(posedge clk);
        check(starts == starts_before + 2, "second RUNBIST did not start once");

        // Start while the table clear runs is ignored
        clear_running = 1'b1;
        load_ir(4'b1001);
        repeat (40) @(posedge clk);
        check(starts == starts_before + 2, "RUNBIST started during the table clear");
        clear_running = 1'b0;

        // TAP reset with the toggle at 1 gives no start, and stop covers it
        $display("  TAP reset");
        load_ir(4'b1001);
        repeat (40) @(posedge clk);
        if (bist_start_toggle == 1'b0) begin
            load_ir(4'b1001);
            repeat (40) @(posedge clk);
        end
        check(bist_start_toggle == 1'b1, "toggle not at 1 before the reset");
        starts_before = starts;
        fork
            tap_reset_pin;
            begin
                @(negedge jtag_trst_n);
                repeat (6) @(posedge clk);
                check(stop == 1'b1, "stop not raised by TAP reset");
            end
        join
        repeat (60) @(posedge clk);
        check(starts == starts_before, "TAP reset made a spurious start");
        check(stop == 1'b0, "stop still high after TAP reset");
        check(bist_start_toggle == 1'b0, "toggle not cleared by TAP reset");
        shift_dr(32, 40'd0);
        check(dr_out[31:0] == 32'h1F7A00D3, "IDCODE not selected after TAP reset pin");
        load_ir(4'b1001);
        repeat (40) @(posedge clk);
        check(starts == starts_before + 1, "RUNBIST after TAP reset did not start once");

        // Core reset hides a start and makes none of its own
        $display("  core reset");
        starts_before = starts;
        rst_n = 1'b0;
        load_ir(4'b1001);
        repeat (40) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge clk);
        check(starts == starts_before, "start seen across a core reset");

        // Done and the rest of the result reach their synchronizers apart
        $display("  BIST result changing at a TCK edge");
        for (index = 0; index < 5; index = index + 1) begin
            skewed_change(13'h0000, 13'h0003, 13'h0001, 8, index);
            skewed_change(13'h0000, 13'h0021, 13'h0001, 8, index);
            for (settle_edges = 1; settle_edges < 5; settle_edges = settle_edges + 1) begin
                skewed_change(13'h0003, 13'h0000, 13'h1FFE, settle_edges, index);
                skewed_change(13'h0021, 13'h0000, 13'h1FFE, settle_edges, index);
            end
        end
        bist_result = 13'h0000;

        repeat (10) @(posedge clk);
        $display("tap_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS tap_tb");
        end else begin
            $display("FAIL tap_tb");
        end
        $finish;
    end

    initial begin
        #100_000_000;
        $display("FAIL tap_tb (time-out)");
        $finish;
    end

endmodule
