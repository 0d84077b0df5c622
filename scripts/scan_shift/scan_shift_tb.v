// Scan shift testbench
`timescale 1ps/1ps

module scan_shift_tb;

    localparam integer CHAINS = 16;
    localparam integer PERIOD = 10000;

    // Shift clocks, both at 100 MHz with aligned edges
    reg clk = 1'b0;
    reg axi_aclk = 1'b0;

    always #(PERIOD / 2) begin
        clk = ~clk;
        axi_aclk = ~axi_aclk;
    end

    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    glassfish_ft dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .axi_aclk         (axi_aclk),
        .axi_aresetn      (1'b1),
        .jtag_tck         (1'b0),
        .jtag_trst_n      (1'b0),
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
        .jtag_tms         (1'b1),
        .jtag_tdi         (1'b0),
        .jtag_tdo         (),
        .jtag_tdo_en      (),
        .scan_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    integer lengths [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer length;
    integer longest;
    integer total;
    integer chain;
    integer cycle;
    integer failed;
    integer flops;
    integer bits;
    reg expected;

    // Pattern bit shifted in before edge k: alternating, a walking one, a walking zero, then zeros
    // A short pattern keeps the toggle count low, which is what bounds the run time.
    function pattern(input integer k);
        begin
            if (k <= 64) begin
                pattern = k[0];
            end else if (k <= 96) begin
                pattern = (k == 72);
            end else if (k <= 128) begin
                pattern = (k != 104);
            end else begin
                pattern = 1'b0;
            end
        end
    endfunction

    initial begin
        failed = 0;
        longest = 0;
        flops = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors[chain] = 0;
            compared[chain] = 0;
            length = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) || length < 1) begin
                $display("scan-shift: no length given for chain %0d", chain);
                failed = 1;
            end
            lengths[chain] = length;
            flops = flops + lengths[chain];
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end
        total = longest + 160;
        $display("scan-shift: %0d chains, %0d flip-flops, longest chain %0d, %0d shift cycles", CHAINS, flops, longest, total);
        $fflush;

        // Apply bit k before edge k, and compare after it with the bit that entered one chain length earlier
        for (cycle = 1; cycle <= total; cycle = cycle + 1) begin
            @(negedge clk);
            if (cycle > 1) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    if (lengths[chain] > 0 && cycle - 1 >= lengths[chain]) begin
                        expected = pattern(cycle - lengths[chain]) ^ lengths[chain][0];
                        compared[chain] = compared[chain] + 1;
                        if (scan_out[chain] !== expected) begin
                            errors[chain] = errors[chain] + 1;
                            if (errors[chain] <= 3) begin
                                $display("scan-shift: chain %0d after shift %0d: scan_out %b, expected %b", chain, cycle - 1, scan_out[chain], expected);
                            end
                        end
                    end
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern(cycle);
            end
            if (cycle % 250 == 0) begin
                $display("scan-shift: %0d of %0d shift cycles", cycle, total);
                $fflush;
            end
        end

        // Report each chain
        bits = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan-shift: chain %2d length %4d, %4d bits compared, %0d mismatches", chain, lengths[chain], compared[chain], errors[chain]);
            bits = bits + compared[chain];
            if (errors[chain] != 0 || compared[chain] == 0) begin
                failed = 1;
            end
        end
        if (failed) begin
            $display("SCAN-SHIFT FAIL: %0d chains, %0d flip-flops, a chain did not shift its pattern through exactly its length", CHAINS, flops);
        end else begin
            $display("SCAN-SHIFT PASS: %0d chains, %0d flip-flops, %0d bits out at exactly each chain length", CHAINS, flops, bits);
        end
        $finish;
    end

endmodule
