// Register block and AXI slave testbench
`timescale 1ps/1ps

module control_tb;

    // Clocks with aligned rising edges, core 840 ps and AXI 1680 ps
    reg [1:0] phase = 2'd0;
    reg clk = 1'b0;
    reg axi_aclk = 1'b0;

    always #420 begin
        phase = phase + 2'd1;
        clk = phase[0];
        axi_aclk = (phase == 2'd1) | (phase == 2'd2);
    end

    reg rst_n = 1'b0;
    reg axi_aresetn = 1'b0;

    // AXI master signals
    reg         awvalid = 1'b0;
    reg  [11:0] awaddr = 12'd0;
    reg         wvalid = 1'b0;
    reg  [31:0] wdata = 32'd0;
    reg  [3:0]  wstrb = 4'd0;
    reg         bready = 1'b1;
    reg         arvalid = 1'b0;
    reg  [11:0] araddr = 12'd0;
    reg         rready = 1'b1;
    wire        awready;
    wire        wready;
    wire        bvalid;
    wire [1:0]  bresp;
    wire        arready;
    wire        rvalid;
    wire [31:0] rdata;
    wire [1:0]  rresp;

    // Core-side inputs
    reg  [9:0]  count_strobe = 10'd0;
    reg  [11:0] occupancy = 12'h123;
    reg         clear_running = 1'b0;
    reg         bist_running = 1'b0;
    reg         lookup_enabled = 1'b0;
    reg  [12:0] bist_result = 13'h0;
    reg  [6:0]  lookup_index = 7'd0;

    wire        core_reset;
    wire        axi_reset;
    wire        request_toggle;
    wire        request_write;
    wire [11:0] request_address;
    wire [31:0] request_data;
    wire        response_toggle;
    wire [31:0] response_data;
    wire        response_error;
    wire        enable;
    wire [11:0] threshold;
    wire [9:0]  age_limit;
    wire [127:0] secret;
    wire [15:0] cookie_time;
    wire [9:0]  age_time;
    wire        backend_write;
    wire [6:0]  backend_write_index;
    wire [5:0]  backend_write_data;
    wire [6:0]  backend_read_index;
    wire [5:0]  backend_read_data;
    wire [5:0]  lookup_data;

    reset_sync u_core_reset (
        .clk           (clk),
        .async_reset_n (rst_n),
        .reset         (core_reset)
    );

    reset_sync u_axi_reset (
        .clk           (axi_aclk),
        .async_reset_n (axi_aresetn),
        .reset         (axi_reset)
    );

    // A broken build leaves the slave blind to the core reset
`ifdef FAULT_NO_CORE_RESET
    wire core_in_reset = 1'b0;
`else
    wire core_in_reset = core_reset;
`endif

    // A broken build leaves the core blind to the AXI reset
`ifdef FAULT_NO_AXI_RESET
    wire axi_in_reset = 1'b0;
`else
    wire axi_in_reset = axi_reset;
`endif

    axi_slave u_axi (
        .clk             (axi_aclk),
        .axi_reset       (axi_reset),
        .core_in_reset   (core_in_reset),
        .s_axi_awvalid   (awvalid),
        .s_axi_awready   (awready),
        .s_axi_awaddr    (awaddr),
        .s_axi_wvalid    (wvalid),
        .s_axi_wready    (wready),
        .s_axi_wdata     (wdata),
        .s_axi_wstrb     (wstrb),
        .s_axi_bvalid    (bvalid),
        .s_axi_bready    (bready),
        .s_axi_bresp     (bresp),
        .s_axi_arvalid   (arvalid),
        .s_axi_arready   (arready),
        .s_axi_araddr    (araddr),
        .s_axi_rvalid    (rvalid),
        .s_axi_rready    (rready),
        .s_axi_rdata     (rdata),
        .s_axi_rresp     (rresp),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .response_toggle (response_toggle),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    control_registers u_regs (
        .clk                   (clk),
        .core_reset            (core_reset),
        .axi_in_reset          (axi_in_reset),
        .request_toggle        (request_toggle),
        .request_write         (request_write),
        .request_address       (request_address),
        .request_data          (request_data),
        .response_toggle       (response_toggle),
        .response_data         (response_data),
        .response_error        (response_error),
        .enable                (enable),
        .threshold             (threshold),
        .age_limit             (age_limit),
        .secret                (secret),
        .cookie_time           (cookie_time),
        .age_time              (age_time),
        .backend_write         (backend_write),
        .backend_write_index   (backend_write_index),
        .backend_write_data    (backend_write_data),
        .backend_read_index    (backend_read_index),
        .backend_read_data     (backend_read_data),
        .count_lookup          (count_strobe[0]),
        .count_hit             (count_strobe[1]),
        .count_insert          (count_strobe[2]),
        .count_cookie_issued   (count_strobe[3]),
        .count_cookie_accepted (count_strobe[4]),
        .count_cookie_rejected (count_strobe[5]),
        .count_delete          (count_strobe[6]),
        .count_reclaim         (count_strobe[7]),
        .count_relocation      (count_strobe[8]),
        .count_miss            (count_strobe[9]),
        .occupancy             (occupancy),
        .clear_running         (clear_running),
        .bist_running          (bist_running),
        .lookup_enabled        (lookup_enabled),
        .bist_result           (bist_result)
    );

    backend_table u_backend (
        .clk          (clk),
        .core_reset   (core_reset),
        .test_enable  (1'b0),
        .write        (backend_write),
        .write_index  (backend_write_index),
        .write_data   (backend_write_data),
        .lookup_index (lookup_index),
        .lookup_data  (lookup_data),
        .read_index   (backend_read_index),
        .read_data    (backend_read_data)
    );

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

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

    // Monitors
    // Outputs of a slave in reset, and readys while the core is in reset
    reg core_reset_seen = 1'b0;
    integer core_writes = 0;
    integer accepted_writes = 0;
    integer core_responses = 0;
    integer issued_requests = 0;

    always @(posedge axi_aclk) begin
        if (axi_reset) begin
            check(!awready && !wready && !arready && !bvalid && !rvalid, "AXI output high during AXI reset");
        end
        if (core_reset_seen) begin
            check(!awready && !wready && !arready, "ready high during core reset");
        end
        core_reset_seen <= core_reset;
        if (u_axi.start_write && u_axi.strobe_full) begin
            accepted_writes = accepted_writes + 1;
        end
        if ((u_axi.start_write && u_axi.strobe_full) || u_axi.start_read) begin
            issued_requests = issued_requests + 1;
        end
    end

    always @(posedge clk) begin
        if (u_regs.respond && !core_reset) begin
            core_responses = core_responses + 1;
            if (core_responses > issued_requests) begin
                check(1'b0, "core answered a request that the slave never issued");
            end
        end
        if (u_regs.write_now && !core_reset) begin
            core_writes = core_writes + 1;
            if (core_writes > accepted_writes) begin
                check(1'b0, "core performed a write that the slave never issued");
            end
        end
    end

    // AXI write with address and data in a chosen order (0 together, 1 address first, 2 data first)
    task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe, input integer order,
                             output [1:0] resp, output dropped);
        integer guard;
        reg address_done;
        reg data_done;
        reg response_done;
        begin
            dropped = 1'b0;
            resp = 2'bxx;
            address_done = 1'b0;
            data_done = 1'b0;
            response_done = 1'b0;
            guard = 0;
            @(posedge axi_aclk);
            #10;
            if (order != 2) begin
                awvalid = 1'b1;
                awaddr = address;
            end
            if (order != 1) begin
                wvalid = 1'b1;
                wdata = data;
                wstrb = strobe;
            end
            while (!response_done && !dropped) begin
                @(posedge axi_aclk);
                if (!axi_aresetn) begin
                    dropped = 1'b1;
                end else begin
                    if (awvalid && awready) begin
                        address_done = 1'b1;
                    end
                    if (wvalid && wready) begin
                        data_done = 1'b1;
                    end
                    if (bvalid && bready) begin
                        response_done = 1'b1;
                        resp = bresp;
                    end
                end
                #10;
                if (address_done || dropped) begin
                    awvalid = 1'b0;
                end
                if (data_done || dropped) begin
                    wvalid = 1'b0;
                end
                if (order == 1 && address_done && !data_done && !dropped && !wvalid) begin
                    wvalid = 1'b1;
                    wdata = data;
                    wstrb = strobe;
                end
                if (order == 2 && data_done && !address_done && !dropped && !awvalid) begin
                    awvalid = 1'b1;
                    awaddr = address;
                end
                guard = guard + 1;
                if (guard > 400) begin
                    check(1'b0, "write timed out");
                    dropped = 1'b1;
                    awvalid = 1'b0;
                    wvalid = 1'b0;
                end
            end
        end
    endtask

    task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] resp, output dropped);
        integer guard;
        reg address_done;
        reg response_done;
        begin
            dropped = 1'b0;
            resp = 2'bxx;
            data = 32'hxxxxxxxx;
            address_done = 1'b0;
            response_done = 1'b0;
            guard = 0;
            @(posedge axi_aclk);
            #10;
            arvalid = 1'b1;
            araddr = address;
            while (!response_done && !dropped) begin
                @(posedge axi_aclk);
                if (!axi_aresetn) begin
                    dropped = 1'b1;
                end else begin
                    if (arvalid && arready) begin
                        address_done = 1'b1;
                    end
                    if (rvalid && rready) begin
                        response_done = 1'b1;
                        resp = rresp;
                        data = rdata;
                    end
                end
                #10;
                if (address_done || dropped) begin
                    arvalid = 1'b0;
                end
                guard = guard + 1;
                if (guard > 400) begin
                    check(1'b0, "read timed out");
                    dropped = 1'b1;
                    arvalid = 1'b0;
                end
            end
        end
    endtask

    // Plain accesses that expect OKAY
    reg [1:0]  last_resp;
    reg        last_dropped;
    reg [31:0] last_data;

    task automatic write_ok(input [11:0] address, input [31:0] data);
        begin
            axi_write(address, data, 4'hF, 0, last_resp, last_dropped);
            check(!last_dropped && last_resp == OKAY, "write not OKAY");
        end
    endtask

    task automatic expect_read(input [11:0] address, input [31:0] expected, input [1:0] expected_resp);
        begin
            axi_read(address, last_data, last_resp, last_dropped);
            if (last_dropped || last_resp !== expected_resp || last_data !== expected) begin
                errors = errors + 1;
                $display("  ERROR at %0t ps: read 0x%03h gave %08h resp %0d, expected %08h resp %0d",
                         $time, address, last_data, last_resp, expected, expected_resp);
            end
            checks = checks + 1;
        end
    endtask

    task automatic expect_write(input [11:0] address, input [31:0] data, input [3:0] strobe, input [1:0] expected_resp);
        begin
            axi_write(address, data, strobe, 0, last_resp, last_dropped);
            if (last_dropped || last_resp !== expected_resp) begin
                errors = errors + 1;
                $display("  ERROR at %0t ps: write 0x%03h strobe %b gave resp %0d, expected %0d",
                         $time, address, strobe, last_resp, expected_resp);
            end
            checks = checks + 1;
        end
    endtask

    task automatic core_cycles(input integer count);
        begin
            repeat (count) @(posedge clk);
        end
    endtask

    // Reset both domains
    task automatic reset_all;
        begin
            rst_n = 1'b0;
            axi_aresetn = 1'b0;
            core_cycles(20);
            #10;
            rst_n = 1'b1;
            axi_aresetn = 1'b1;
            core_cycles(8);
        end
    endtask

    // Main sequence
    integer index;
    integer step;
    integer offset;
    integer kind;
    integer interval;
    integer last_change;
    reg [15:0] previous_time;
    reg [9:0]  previous_age;
    reg        wrapped;
    reg [1:0]  resp_a;
    reg [1:0]  resp_b;
    reg        dropped_a;
    reg        dropped_b;
    reg [31:0] data_b;
    time       accept_time = 0;
    time       release_time = 0;

    always @(posedge axi_aclk) begin
        if (u_axi.accept_address) begin
            accept_time = $time;
        end
    end

    always @(negedge core_reset) begin
        release_time = $time;
    end

    // Count the cases that the reset sweeps reach
    integer cut_slverr = 0;
    integer cut_okay = 0;
    integer cut_dropped = 0;
    integer cut_in_core = 0;

    always @(posedge core_reset) begin
        if (request_toggle != response_toggle) begin
            cut_in_core = cut_in_core + 1;
        end
    end

    always @(posedge axi_reset) begin
        if (request_toggle != response_toggle || u_regs.decoded) begin
            cut_in_core = cut_in_core + 1;
        end
    end

    initial begin
        $display("control_tb: register block and AXI slave");
        reset_all;

        // Reset values
        $display("  reset values");
        expect_read(12'h000, 32'h474C4654, OKAY);
        expect_read(12'h004, 32'h0, OKAY);
        expect_read(12'h00C, 32'h0, OKAY);
        expect_read(12'h010, 32'h0, OKAY);
        expect_read(12'h014, 32'h0, OKAY);
        expect_read(12'h018, 32'h0, OKAY);
        expect_read(12'h01C, 32'h0, OKAY);
        expect_read(12'h020, 32'h0, OKAY);
        expect_read(12'h024, 32'h123, OKAY);
        expect_read(12'h040, 32'h0, OKAY);
        for (index = 0; index < 10; index = index + 1) begin
            expect_read(12'h080 + index * 4, 32'h0, OKAY);
        end
        for (index = 0; index < 4; index = index + 1) begin
            expect_read(12'h030 + index * 4, 32'h0, OKAY);
        end
        expect_read(12'h400, 32'h0, OKAY);
        expect_read(12'h5FC, 32'h0, OKAY);
        check(enable == 1'b0 && threshold == 12'd0 && secret == 128'd0, "core outputs not cleared");

        // Status inputs
        $display("  status registers");
        clear_running = 1'b1;
        lookup_enabled = 1'b1;
        expect_read(12'h008, 32'h5, OKAY);
        clear_running = 1'b0;
        bist_running = 1'b1;
        lookup_enabled = 1'b0;
        expect_read(12'h008, 32'h2, OKAY);
        bist_running = 1'b0;
        bist_result = 13'h1ABD;
        expect_read(12'h040, 32'h1ABD, OKAY);
        bist_result = 13'h0;

        // Read-write registers and unused bits
        $display("  configuration registers");
        write_ok(12'h004, 32'hFFFFFFFF);
        check(enable == 1'b1, "enable not set");
        expect_read(12'h004, 32'h1, OKAY);
        write_ok(12'h00C, 32'hFFFFF800);
        check(threshold == 12'h800, "threshold output wrong");
        expect_read(12'h00C, 32'h800, OKAY);
        write_ok(12'h010, 32'hFFFFFFFF);
        expect_read(12'h010, 32'h3FF, OKAY);
        check(age_limit == 10'd511, "age limit above 511 not limited");
        write_ok(12'h010, 32'd300);
        check(age_limit == 10'd300, "age limit output wrong");
        write_ok(12'h014, 32'hDEADBEEF);
        expect_read(12'h014, 32'hDEADBEEF, OKAY);
        write_ok(12'h014, 32'd0);
        write_ok(12'h018, 32'h12345678);
        expect_read(12'h018, 32'h12345678, OKAY);
        write_ok(12'h018, 32'd0);

        // Secret is write-only
        $display("  secret");
        write_ok(12'h030, 32'h03020100);
        write_ok(12'h034, 32'h07060504);
        write_ok(12'h038, 32'h0B0A0908);
        write_ok(12'h03C, 32'h0F0E0D0C);
        check(secret == 128'h0F0E0D0C_0B0A0908_07060504_03020100, "secret output wrong");
        for (index = 0; index < 4; index = index + 1) begin
            expect_read(12'h030 + index * 4, 32'h0, OKAY);
        end

        // Backend table through both read ports
        $display("  backend table");
        for (index = 0; index < 128; index = index + 1) begin
            axi_write(12'h400 + index * 4, 32'hFFFFFFC0 | ((index * 7 + 3) & 63), 4'hF, index % 3, last_resp, last_dropped);
            check(!last_dropped && last_resp == OKAY, "backend write not OKAY");
        end
        for (index = 0; index < 128; index = index + 1) begin
            expect_read(12'h400 + index * 4, (index * 7 + 3) & 63, OKAY);
        end
        for (index = 0; index < 128; index = index + 1) begin
            @(posedge clk);
            #10;
            lookup_index = index;
            @(posedge clk);
            #10;
            check(lookup_data == ((index * 7 + 3) & 63), "backend lookup port wrong");
        end

        // Every SLVERR rule
        $display("  error responses");
        write_ok(12'h00C, 32'd100);
        expect_write(12'h00C, 32'd5, 4'b0111, SLVERR);
        expect_write(12'h00C, 32'd5, 4'b0000, SLVERR);
        expect_write(12'h00C, 32'd5, 4'b1000, SLVERR);
        expect_write(12'h00D, 32'd5, 4'b1111, SLVERR);
        expect_write(12'h00E, 32'd5, 4'b1111, SLVERR);
        expect_read(12'h00C, 32'd100, OKAY);
        expect_read(12'h001, 32'h0, SLVERR);
        expect_read(12'h402, 32'h0, SLVERR);
        expect_read(12'h028, 32'h0, SLVERR);
        expect_read(12'h02C, 32'h0, SLVERR);
        expect_read(12'h044, 32'h0, SLVERR);
        expect_read(12'h07C, 32'h0, SLVERR);
        expect_read(12'h0A8, 32'h0, SLVERR);
        expect_read(12'h0BC, 32'h0, SLVERR);
        expect_read(12'h3FC, 32'h0, SLVERR);
        expect_read(12'h600, 32'h0, SLVERR);
        expect_read(12'hFFC, 32'h0, SLVERR);
        expect_write(12'h028, 32'd1, 4'hF, SLVERR);
        expect_write(12'h600, 32'd1, 4'hF, SLVERR);
        expect_write(12'h000, 32'd1, 4'hF, SLVERR);
        expect_write(12'h008, 32'd1, 4'hF, SLVERR);
        expect_write(12'h024, 32'd1, 4'hF, SLVERR);
        expect_write(12'h040, 32'd1, 4'hF, SLVERR);
        expect_write(12'h080, 32'd1, 4'hF, SLVERR);
        expect_write(12'h0A4, 32'd1, 4'hF, SLVERR);
        expect_write(12'h404, 32'd9, 4'b1110, SLVERR);
        expect_read(12'h000, 32'h474C4654, OKAY);
        expect_read(12'h024, 32'h123, OKAY);
        expect_read(12'h080, 32'h0, OKAY);
        expect_read(12'h404, 32'd10, OKAY);

        // Counters count their own strobe and wrap
        $display("  counters");
        for (index = 0; index < 10; index = index + 1) begin
            for (step = 0; step <= index; step = step + 1) begin
                @(posedge clk);
                #10;
                count_strobe = 10'd1 << index;
                @(posedge clk);
                #10;
                count_strobe = 10'd0;
            end
        end
        for (index = 0; index < 10; index = index + 1) begin
            expect_read(12'h080 + index * 4, index + 1, OKAY);
        end
        @(posedge clk);
        #10;
        u_regs.g_counter[4].count = 32'hFFFFFFFF;
        count_strobe = 10'b11_1111_1111;
        @(posedge clk);
        #10;
        count_strobe = 10'd0;
        expect_read(12'h090, 32'h0, OKAY);
        expect_read(12'h0A4, 32'd11, OKAY);

        // Cookie time counter
        $display("  cookie and age time counters");
        wrapped = 1'b0;
        write_ok(12'h01C, 32'h0001FFFE);
        expect_read(12'h01C, 32'h0000FFFE, OKAY);
        write_ok(12'h018, 32'd10);
        @(cookie_time);
        previous_time = cookie_time;
        last_change = $time / 840;
        for (step = 0; step < 4; step = step + 1) begin
            @(cookie_time);
            interval = $time / 840 - last_change;
            last_change = $time / 840;
            check(interval == 10, "cookie tick period wrong");
            check(cookie_time == previous_time + 16'd1, "cookie time did not count by one");
            wrapped = wrapped | (cookie_time == 16'd0);
            previous_time = cookie_time;
        end
        check(wrapped, "cookie time did not wrap at 65536");
        write_ok(12'h018, 32'd1);
        core_cycles(2);
        previous_time = cookie_time;
        core_cycles(1);
        check(cookie_time == previous_time + 16'd1, "cookie tick of 1 not every cycle");
        write_ok(12'h018, 32'd0);
        core_cycles(2);
        previous_time = cookie_time;
        core_cycles(50);
        check(cookie_time == previous_time, "cookie time moved with COOKIE_TICK 0");

        // A write to the counter restarts its tick
        write_ok(12'h018, 32'd6);
        write_ok(12'h01C, 32'd100);
        last_change = $time / 840;
        @(cookie_time);
        check(cookie_time == 16'd101, "cookie time after load wrong");
        check($time / 840 - last_change <= 7, "cookie tick not restarted by the load");
        write_ok(12'h018, 32'd0);

        // Age counter wraps at 1024
        wrapped = 1'b0;
        write_ok(12'h020, 32'd1020);
        write_ok(12'h014, 32'd3);
        @(age_time);
        previous_age = age_time;
        last_change = $time / 840;
        for (step = 0; step < 4; step = step + 1) begin
            @(age_time);
            interval = $time / 840 - last_change;
            last_change = $time / 840;
            check(interval == 3, "age tick period wrong");
            check(age_time == previous_age + 10'd1, "age time did not count by one");
            wrapped = wrapped | (age_time == 10'd0);
            previous_age = age_time;
        end
        check(wrapped, "age time did not wrap at 1024");
        write_ok(12'h014, 32'd0);

        // Address and data in either order, and a read beside a write
        $display("  channel ordering");
        for (kind = 0; kind < 3; kind = kind + 1) begin
            axi_write(12'h00C, 32'd200 + kind, 4'hF, kind, last_resp, last_dropped);
            check(!last_dropped && last_resp == OKAY, "ordered write not OKAY");
            expect_read(12'h00C, 32'd200 + kind, OKAY);
        end
        fork
            axi_write(12'h410, 32'd33, 4'hF, 0, resp_a, dropped_a);
            axi_read(12'h000, data_b, resp_b, dropped_b);
        join
        check(resp_a == OKAY && !dropped_a, "write beside a read not OKAY");
        check(resp_b == OKAY && data_b == 32'h474C4654 && !dropped_b, "read beside a write wrong");
        expect_read(12'h410, 32'd33, OKAY);

        // Slow response acceptance
        bready = 1'b0;
        fork
            axi_write(12'h00C, 32'd77, 4'hF, 0, resp_a, dropped_a);
            begin
                repeat (6) @(posedge axi_aclk);
                check(bvalid == 1'b1, "bvalid not held while bready low");
                #10;
                bready = 1'b1;
            end
        join
        check(resp_a == OKAY, "write with late bready not OKAY");
        rready = 1'b0;
        fork
            axi_read(12'h00C, data_b, resp_b, dropped_b);
            begin
                repeat (6) @(posedge axi_aclk);
                check(rvalid == 1'b1 && rdata == 32'd77, "rvalid or rdata not held while rready low");
                #10;
                rready = 1'b1;
            end
        join
        check(resp_b == OKAY && data_b == 32'd77, "read with late rready wrong");

        // Core reset alone in each cycle of a write and a read
        $display("  core reset in mid-access");
        for (kind = 0; kind < 2; kind = kind + 1) begin
            for (offset = 0; offset < 14; offset = offset + 1) begin
                write_ok(12'h00C, 32'd55);
                write_ok(12'h004, 32'd1);
                fork
                    begin
                        if (kind == 0) begin
                            axi_write(12'h00C, 32'd66, 4'hF, 0, resp_a, dropped_a);
                        end else begin
                            axi_read(12'h00C, data_b, resp_a, dropped_a);
                        end
                    end
                    begin
                        @(posedge axi_aclk);
                        core_cycles(offset);
                        #10;
                        rst_n = 1'b0;
                        core_cycles(16);
                        #10;
                        rst_n = 1'b1;
                    end
                join
                check(!dropped_a, "access dropped by a core reset");
                cut_slverr = cut_slverr + (resp_a == SLVERR);
                cut_okay = cut_okay + (resp_a == OKAY);
                check(resp_a == OKAY || resp_a == SLVERR, "core reset gave a bad response");
                if (kind == 1 && resp_a == OKAY) begin
                    check(data_b == 32'd55 || data_b == 32'd0, "read cut by core reset returned wrong data");
                end
                if (kind == 1 && resp_a == SLVERR) begin
                    check(data_b == 32'd0, "read cut by core reset returned data with SLVERR");
                end
                core_cycles(4);
                axi_read(12'h00C, last_data, last_resp, last_dropped);
                check(last_resp == OKAY, "first read after core reset not OKAY");
                if (kind == 0 && accept_time > release_time) begin
                    check(resp_a == OKAY && last_data == 32'd66, "write accepted after the core reset lost");
                end else begin
                    check(last_data == 32'd0, "threshold not cleared by core reset");
                end
                expect_read(12'h004, 32'd0, OKAY);
                check(request_toggle == response_toggle, "handshake out of step after core reset");
            end
        end

        $display("    %0d answered SLVERR, %0d OKAY", cut_slverr, cut_okay);

        // Access in the first cycle after the core reset ends
        rst_n = 1'b0;
        core_cycles(16);
        fork
            begin
                #10;
                rst_n = 1'b1;
            end
            axi_write(12'h00C, 32'd91, 4'hF, 0, resp_a, dropped_a);
        join
        check(resp_a == OKAY && !dropped_a, "write right after core reset not OKAY");
        expect_read(12'h00C, 32'd91, OKAY);

        // AXI reset alone in each cycle of a write and a read, 8 and 9 cycles long
        $display("  AXI reset in mid-access");
        write_ok(12'h004, 32'd1);
        for (kind = 0; kind < 4; kind = kind + 1) begin
            for (offset = 0; offset < 14; offset = offset + 1) begin
                write_ok(12'h00C, 32'd1000 + offset);
                fork
                    begin
                        if (kind % 2 == 0) begin
                            axi_write(12'h00C, 32'd1001 + offset, 4'hF, 0, resp_a, dropped_a);
                        end else begin
                            axi_read(12'h00C, data_b, resp_a, dropped_a);
                        end
                    end
                    begin
                        @(posedge axi_aclk);
                        core_cycles(offset);
                        #10;
                        axi_aresetn = 1'b0;
                        repeat (8 + kind / 2) @(posedge axi_aclk);
                        #10;
                        axi_aresetn = 1'b1;
                    end
                join
                if (!dropped_a) begin
                    check(resp_a == OKAY, "access finished before the AXI reset not OKAY");
                end
                cut_dropped = cut_dropped + dropped_a;
                core_cycles(2);
                axi_read(12'h00C, last_data, last_resp, last_dropped);
                check(last_resp == OKAY && !last_dropped, "first read after AXI reset not OKAY");
                if (kind % 2 == 0) begin
                    check(last_data == 32'd1000 + offset || last_data == 32'd1001 + offset, "write cut by AXI reset left a wrong value");
                    if (!dropped_a) begin
                        check(last_data == 32'd1001 + offset, "write answered OKAY but not performed");
                    end
                end
                expect_read(12'h004, 32'd1, OKAY);
                check(request_toggle == response_toggle, "handshake out of step after AXI reset");
            end
        end

        $display("    %0d dropped, %0d finished before the reset", cut_dropped, 56 - cut_dropped);

        // Access in the first cycle after the AXI reset ends
        axi_aresetn = 1'b0;
        repeat (8) @(posedge axi_aclk);
        #10;
        axi_aresetn = 1'b1;
        axi_write(12'h00C, 32'd92, 4'hF, 0, resp_a, dropped_a);
        check(resp_a == OKAY && !dropped_a, "write right after AXI reset not OKAY");
        expect_read(12'h00C, 32'd92, OKAY);

        // Both resets together in each cycle of a write
        $display("  both resets in mid-access");
        for (offset = 0; offset < 14; offset = offset + 1) begin
            write_ok(12'h00C, 32'd7);
            fork
                axi_write(12'h00C, 32'd8, 4'hF, 0, resp_a, dropped_a);
                begin
                    @(posedge axi_aclk);
                    core_cycles(offset);
                    #10;
                    rst_n = 1'b0;
                    axi_aresetn = 1'b0;
                    core_cycles(16);
                    #10;
                    rst_n = 1'b1;
                    axi_aresetn = 1'b1;
                end
            join
            core_cycles(4);
            expect_read(12'h00C, 32'd0, OKAY);
            check(request_toggle == response_toggle, "handshake out of step after both resets");
        end

        // Core reset while the AXI side is in reset, released in either order
        for (offset = 0; offset < 6; offset = offset + 1) begin
            axi_aresetn = 1'b0;
            core_cycles(offset);
            #10;
            rst_n = 1'b0;
            core_cycles(20);
            #10;
            if (offset % 2 == 0) begin
                axi_aresetn = 1'b1;
                core_cycles(offset + 3);
                #10;
                rst_n = 1'b1;
            end else begin
                rst_n = 1'b1;
                core_cycles(offset + 3);
                #10;
                axi_aresetn = 1'b1;
            end
            core_cycles(6);
            write_ok(12'h00C, 32'd300 + offset);
            expect_read(12'h00C, 32'd300 + offset, OKAY);
        end

        core_cycles(10);
        $display("  resets that met a request in flight: %0d", cut_in_core);
        $display("control_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("PASS control_tb");
        end else begin
            $display("FAIL control_tb");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #400_000_000;
        $display("FAIL control_tb (time-out)");
        $finish;
    end

endmodule
