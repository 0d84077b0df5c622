// Port and macro strobe dump

// Each line is one rising edge of clk. Ports and strobes are taken as the
// edge samples them. The AXI clock changes in the same instant as clk, so its
// level is taken at the next falling edge, and TCK, whose edges can fall on a
// rising edge of clk, at the falling edge before.
module virus_port_dump;
  localparam string INPUTS = {
    "rst_n:1 axi_aresetn:1 jtag_trst_n:1 axi_aclk:1 jtag_tck:1 jtag_tms:1 jtag_tdi:1 ",
    "lookup_valid:1 lookup_tuple:296 lookup_flags:8 lookup_mss_class:2 lookup_ack:32 lookup_tag:16 ",
    "result_ready:1 pass_in:522 s_axi_awvalid:1 s_axi_awaddr:12 s_axi_wvalid:1 s_axi_wdata:32 s_axi_wstrb:4 ",
    "s_axi_bready:1 s_axi_arvalid:1 s_axi_araddr:12 s_axi_rready:1 scan_mode:1 scan_en:1 scan_in:16"};
  localparam string OUTPUTS = {
    "lookup_ready:1 result_valid:1 result_hit:1 result_action:3 result_backend:6 result_cookie:32 result_tag:16 ",
    "pass_out:522 s_axi_awready:1 s_axi_wready:1 s_axi_bvalid:1 s_axi_bresp:2 s_axi_arready:1 s_axi_rvalid:1 ",
    "s_axi_rdata:32 s_axi_rresp:2 jtag_tdo:1 jtag_tdo_en:1"};
  localparam string STROBES = {
    "bank_0.enable:1 bank_0.write:1 bank_1.enable:1 bank_1.write:1 ",
    "channel_0.low.enable:1 channel_0.low.write:1 channel_0.high.enable:1 channel_0.high.write:1 ",
    "channel_1.low.enable:1 channel_1.low.write:1 channel_1.high.enable:1 channel_1.high.write:1 ",
    "channel_2.low.enable:1 channel_2.low.write:1 channel_2.high.enable:1 channel_2.high.write:1 ",
    "channel_3.low.enable:1 channel_3.low.write:1 channel_3.high.enable:1 channel_3.high.write:1 ",
    "bitmap.read:1 bitmap.write:1 ",
    "count.lookup:1 count.hit:1 count.miss:1 count.insert:1 count.delete:1 count.reclaim:1 count.relocation:1 ",
    "count.cookie_issued:1 count.cookie_accepted:1 count.cookie_rejected:1"};

  wire [31:0] strobes = {
    glassfish_ft_tb.dut.u_bucket_store.u_bank_0.u_ram.ce_in, glassfish_ft_tb.dut.u_bucket_store.u_bank_0.u_ram.we_in,
    glassfish_ft_tb.dut.u_bucket_store.u_bank_1.u_ram.ce_in, glassfish_ft_tb.dut.u_bucket_store.u_bank_1.u_ram.we_in,
    glassfish_ft_tb.dut.u_key_store.channel[0].u_slice_low.u_ram.ce_in,
    glassfish_ft_tb.dut.u_key_store.channel[0].u_slice_low.u_ram.we_in,
    glassfish_ft_tb.dut.u_key_store.channel[0].u_slice_high.u_ram.ce_in,
    glassfish_ft_tb.dut.u_key_store.channel[0].u_slice_high.u_ram.we_in,
    glassfish_ft_tb.dut.u_key_store.channel[1].u_slice_low.u_ram.ce_in,
    glassfish_ft_tb.dut.u_key_store.channel[1].u_slice_low.u_ram.we_in,
    glassfish_ft_tb.dut.u_key_store.channel[1].u_slice_high.u_ram.ce_in,
    glassfish_ft_tb.dut.u_key_store.channel[1].u_slice_high.u_ram.we_in,
    glassfish_ft_tb.dut.u_key_store.channel[2].u_slice_low.u_ram.ce_in,
    glassfish_ft_tb.dut.u_key_store.channel[2].u_slice_low.u_ram.we_in,
    glassfish_ft_tb.dut.u_key_store.channel[2].u_slice_high.u_ram.ce_in,
    glassfish_ft_tb.dut.u_key_store.channel[2].u_slice_high.u_ram.we_in,
    glassfish_ft_tb.dut.u_key_store.channel[3].u_slice_low.u_ram.ce_in,
    glassfish_ft_tb.dut.u_key_store.channel[3].u_slice_low.u_ram.we_in,
    glassfish_ft_tb.dut.u_key_store.channel[3].u_slice_high.u_ram.ce_in,
    glassfish_ft_tb.dut.u_key_store.channel[3].u_slice_high.u_ram.we_in,
    glassfish_ft_tb.dut.u_free_list.u_bitmap.u_ram.ren_in, glassfish_ft_tb.dut.u_free_list.u_bitmap.u_ram.wen_in,
    glassfish_ft_tb.dut.count_lookup, glassfish_ft_tb.dut.count_hit, glassfish_ft_tb.dut.count_miss,
    glassfish_ft_tb.dut.count_insert, glassfish_ft_tb.dut.count_delete, glassfish_ft_tb.dut.count_reclaim,
    glassfish_ft_tb.dut.count_relocation, glassfish_ft_tb.dut.count_cookie_issued,
    glassfish_ft_tb.dut.count_cookie_accepted, glassfish_ft_tb.dut.count_cookie_rejected};

  int     file = 0;
  string  path;
  string  head = "";
  string  tail = "";
  longint edges = 0;
  logic   tck_before = 0;

  // Open the dump only when asked for
  initial begin
    if ($value$plusargs("virus_dump=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "virus_port_dump: cannot open %s", path);
      $fwrite(file, "inputs %s\noutputs %s\nstrobes %s\n", INPUTS, OUTPUTS, STROBES);
    end
  end

  // Sample on the rising edge
  always @(posedge glassfish_ft_tb.clk) if (file != 0) begin
    edges++;
    head = $sformatf("%0d %0.3f %b %b %b", edges, $realtime,
                     glassfish_ft_tb.dut.rst_n, glassfish_ft_tb.dut.axi_aresetn, glassfish_ft_tb.dut.jtag_trst_n);

    // Inputs
    tail = $sformatf("%b %b %b %b %h %h %h %h %h %b ", tck_before, glassfish_ft_tb.dut.jtag_tms,
                     glassfish_ft_tb.dut.jtag_tdi, glassfish_ft_tb.dut.lookup_valid, glassfish_ft_tb.dut.lookup_tuple,
                     glassfish_ft_tb.dut.lookup_flags, glassfish_ft_tb.dut.lookup_mss_class,
                     glassfish_ft_tb.dut.lookup_ack, glassfish_ft_tb.dut.lookup_tag, glassfish_ft_tb.dut.result_ready);
    tail = {tail, $sformatf("%h %b %h %b %h %h %b ", glassfish_ft_tb.dut.pass_in, glassfish_ft_tb.dut.s_axi_awvalid,
                            glassfish_ft_tb.dut.s_axi_awaddr, glassfish_ft_tb.dut.s_axi_wvalid,
                            glassfish_ft_tb.dut.s_axi_wdata, glassfish_ft_tb.dut.s_axi_wstrb,
                            glassfish_ft_tb.dut.s_axi_bready)};
    tail = {tail, $sformatf("%b %h %b %b %b %h | ", glassfish_ft_tb.dut.s_axi_arvalid, glassfish_ft_tb.dut.s_axi_araddr,
                            glassfish_ft_tb.dut.s_axi_rready, glassfish_ft_tb.dut.scan_mode,
                            glassfish_ft_tb.dut.scan_en, glassfish_ft_tb.dut.scan_in)};

    // Outputs
    tail = {tail, $sformatf("%b %b %b %h %h %h %h %h ", glassfish_ft_tb.dut.lookup_ready,
                            glassfish_ft_tb.dut.result_valid, glassfish_ft_tb.dut.result_hit,
                            glassfish_ft_tb.dut.result_action, glassfish_ft_tb.dut.result_backend,
                            glassfish_ft_tb.dut.result_cookie, glassfish_ft_tb.dut.result_tag,
                            glassfish_ft_tb.dut.pass_out)};
    tail = {tail, $sformatf("%b %b %b %h %b %b %h %h %b %b | ", glassfish_ft_tb.dut.s_axi_awready,
                            glassfish_ft_tb.dut.s_axi_wready, glassfish_ft_tb.dut.s_axi_bvalid,
                            glassfish_ft_tb.dut.s_axi_bresp, glassfish_ft_tb.dut.s_axi_arready,
                            glassfish_ft_tb.dut.s_axi_rvalid, glassfish_ft_tb.dut.s_axi_rdata,
                            glassfish_ft_tb.dut.s_axi_rresp, glassfish_ft_tb.dut.jtag_tdo,
                            glassfish_ft_tb.dut.jtag_tdo_en)};

    // Macro enables and counter strobes, first listed first
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      tail = {tail, bit_index > 0 ? $sformatf("%b ", strobes[bit_index]) : $sformatf("%b", strobes[bit_index])};
  end

  // Finish the line with the AXI level after the edge, then take TCK for the next
  always @(negedge glassfish_ft_tb.clk) if (file != 0) begin
    if (head != "") $fwrite(file, "%s %b %s\n", head, glassfish_ft_tb.dut.axi_aclk, tail);
    head = "";
    tck_before = glassfish_ft_tb.dut.jtag_tck;
  end

  // Mark a complete dump
  final if (file != 0) begin
    $fwrite(file, "end %0d\n", edges);
    $fclose(file);
  end
endmodule

bind glassfish_ft_tb virus_port_dump u_virus_port_dump ();
