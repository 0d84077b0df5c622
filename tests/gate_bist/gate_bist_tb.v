// Gate-level memory BIST testbench
`timescale 1ps/1ps

module gate_bist_tb;

    localparam integer CORE_PERIOD = 840;
    localparam integer TCK_PERIOD = 20000;
    localparam integer CYCLE_LIMIT = 50000;
    localparam integer POLL_CYCLES = 1000;
    localparam [3:0] RUNBIST = 4'b1001;

    // Core clock at 840 ps, AXI clock at half rate with aligned rising edges
    reg clk = 1'b0;
    reg axi_aclk = 1'b0;

    always #(CORE_PERIOD / 2) begin
        clk = ~clk;
        if (clk) begin
            axi_aclk = ~axi_aclk;
        end
    end

    // Test clock at 20 ns, unrelated to the core clock
    reg jtag_tck = 1'b0;

    initial begin
        #3333;
        forever #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;
    end

    reg rst_n = 1'b0;
    reg axi_aresetn = 1'b0;
    reg jtag_trst_n = 1'b0;
    reg jtag_tms = 1'b1;
    reg jtag_tdi = 1'b0;
    wire jtag_tdo;
    wire jtag_tdo_en;

    glassfish_ft dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .axi_aclk         (axi_aclk),
        .axi_aresetn      (axi_aresetn),
        .jtag_tck         (jtag_tck),
        .jtag_trst_n      (jtag_trst_n),
        .lookup_valid     (1'b0),
        .lookup_ready     (),
        .lookup_tuple     (296'd0),
        .lookup_flags     (8'd0),
        .lookup_mss_class (2'd0),
        .lookup_ack       (32'd0),
        .lookup_tag       (16'd0),
        .result_valid     (),
        .result_ready     (1'b1),
        .result_hit       (),
        .result_action    (),
        .result_backend   (),
        .result_cookie    (),
        .result_tag       (),
        .pass_in          (522'd0),
        .pass_out         (),
        .s_axi_awvalid    (1'b0),
        .s_axi_awready    (),
        .s_axi_awaddr     (12'd0),
        .s_axi_wvalid     (1'b0),
        .s_axi_wready     (),
        .s_axi_wdata      (32'd0),
        .s_axi_wstrb      (4'd0),
        .s_axi_bvalid     (),
        .s_axi_bready     (1'b1),
        .s_axi_bresp      (),
        .s_axi_arvalid    (1'b0),
        .s_axi_arready    (),
        .s_axi_araddr     (12'd0),
        .s_axi_rvalid     (),
        .s_axi_rready     (1'b1),
        .s_axi_rdata      (),
        .s_axi_rresp      (),
        .jtag_tms         (jtag_tms),
        .jtag_tdi         (jtag_tdi),
        .jtag_tdo         (jtag_tdo),
        .jtag_tdo_en      (jtag_tdo_en),
        .scan_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (16'd0),
        .scan_out         ()
    );

    // Count core cycles
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // One TCK cycle: drive on the falling edge, sample TDO on the rising edge
    reg tdo_sample;

    task tck_cycle(input tms, input tdi);
        begin
            @(negedge jtag_tck);
            jtag_tms = tms;
            jtag_tdi = tdi;
            @(posedge jtag_tck);
            tdo_sample = jtag_tdo;
        end
    endtask

    // Shift an instruction from Run-Test/Idle through Update-IR and back
    task load_ir(input [3:0] code);
        integer index;
        begin
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b0, 1'b0);
            tck_cycle(1'b0, 1'b0);
            for (index = 0; index < 4; index = index + 1) begin
                tck_cycle(index == 3, code[index]);
            end
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b0, 1'b0);
        end
    endtask

    // Capture and shift the 13-bit result from Run-Test/Idle and back
    reg [12:0] result;

    task read_result;
        integer index;
        begin
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b0, 1'b0);
            tck_cycle(1'b0, 1'b0);
            for (index = 0; index < 13; index = index + 1) begin
                tck_cycle(index == 12, 1'b0);
                result[index] = tdo_sample;
            end
            tck_cycle(1'b1, 1'b0);
            tck_cycle(1'b0, 1'b0);
        end
    endtask

    integer start_cycle;
    integer next_poll;
    integer index;

    initial begin
        result = 13'd0;

        // Hold every reset for 32 core cycles, then release them
        repeat (32) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        jtag_trst_n = 1'b1;
        $display("gate-bist: resets released at core cycle %0d", cycle);
        $fflush;

        // Let the table clear end, then leave Test-Logic-Reset for Run-Test/Idle
        repeat (600) @(posedge clk);
        tck_cycle(1'b1, 1'b0);
        tck_cycle(1'b0, 1'b0);

        // Start BIST
        load_ir(RUNBIST);
        start_cycle = cycle;
        $display("gate-bist: RUNBIST through Update-IR at core cycle %0d", start_cycle);
        $fflush;

        // Poll the result until done
        next_poll = cycle + POLL_CYCLES;
        while (result[0] !== 1'b1 && cycle < CYCLE_LIMIT) begin
            while (cycle < next_poll) begin
                @(posedge clk);
            end
            read_result;
            $display("gate-bist: core cycle %0d, result done %b pass %b fail flags %b", cycle, result[0], result[1], result[12:2]);
            $fflush;
            next_poll = cycle + POLL_CYCLES;
        end

        // Judge the result
        for (index = 0; index < 11; index = index + 1) begin
            if (result[index + 2] !== 1'b0) begin
                $display("gate-bist: macro %0d failed (0 and 1 bucket banks, 2 to 9 key-store slices, 10 free bitmap)", index);
            end
        end
        if (result === 13'b0000000000011 && cycle < CYCLE_LIMIT) begin
            $display("GATE-BIST PASS: done and pass, no fail flag, result read at core cycle %0d, %0d cycles after RUNBIST", cycle, cycle - start_cycle);
        end else begin
            $display("GATE-BIST FAIL: result %b (done %b pass %b fail flags %b) at core cycle %0d of at most %0d", result, result[0], result[1], result[12:2], cycle, CYCLE_LIMIT);
        end
        $finish;
    end

endmodule
