// Four-state reset check
`timescale 1ns/1ps

module four_state_tb;

  reg clk = 1'b0;
  reg axi_aclk = 1'b0;
  reg jtag_tck = 1'b0;
  reg rst_n = 1'b0;
  reg axi_aresetn;
  reg jtag_trst_n = 1'b0;

  wire lookup_ready;
  wire result_valid;
  wire result_hit;
  wire [2:0] result_action;
  wire [5:0] result_backend;
  wire [31:0] result_cookie;
  wire [15:0] result_tag;
  wire [521:0] pass_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire jtag_tdo;
  wire jtag_tdo_en;
  wire [15:0] scan_out;

  integer cycle;
  integer errors;
  reg skip_axi_reset;

  // Generate clocks: core 840 ps, AXI at half rate with aligned rising edges, TCK 20 ns
  // Both clocks change in one blocking step, so that neither samples the other's registers late.
  always #0.42 begin
    clk = ~clk;
    if (clk)
      axi_aclk = ~axi_aclk;
  end
  always #10 jtag_tck = ~jtag_tck;

  glassfish_ft dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .lookup_valid(1'b0),
    .lookup_ready(lookup_ready),
    .lookup_tuple(296'd0),
    .lookup_flags(8'd0),
    .lookup_mss_class(2'd0),
    .lookup_ack(32'd0),
    .lookup_tag(16'd0),
    .result_valid(result_valid),
    .result_ready(1'b1),
    .result_hit(result_hit),
    .result_action(result_action),
    .result_backend(result_backend),
    .result_cookie(result_cookie),
    .result_tag(result_tag),
    .pass_in(522'd0),
    .pass_out(pass_out),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Check one control output
  task check_known;
    input [8*16-1:0] name;
    input value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("FOUR-STATE FAIL cycle %0d: %0s is %b", cycle, name, value);
      end
    end
  endtask

  initial begin
    errors = 0;
    skip_axi_reset = $test$plusargs("skip_axi_reset");

    // Leave the AXI reset unasserted from the start for the bad-input run
    axi_aresetn = skip_axi_reset ? 1'b1 : 1'b0;

    // Hold every reset for longer than its minimum length
    $display("four-state: resets asserted");
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    @(posedge jtag_tck);
    @(posedge jtag_tck);
    @(posedge jtag_tck);
    jtag_trst_n = 1'b1;
    $display("four-state: resets released at %0t ps", $time * 1000);

    // Let the synchronizers and the table clear settle
    repeat (16) @(posedge clk);

    // Check control outputs for the rest of the run
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      @(negedge clk);
      check_known("lookup_ready", lookup_ready);
      check_known("result_valid", result_valid);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("jtag_tdo_en", jtag_tdo_en);
      if (cycle % 200 == 0)
        $display("four-state: cycle %0d checked, %0d unknown values so far", cycle, errors);
    end

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d unknown control values", errors);
    $finish;
  end

endmodule
