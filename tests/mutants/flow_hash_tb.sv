// Flow hash testbench
`timescale 1ns/1ps

module flow_hash_tb;

  import glassfish_model_pkg::*;

  localparam int RANDOM_TUPLES = 2000;

  logic         clk = 1'b0;
  logic         in_valid = 1'b0;
  logic [295:0] in_tuple = '0;
  logic         out_valid;
  logic [7:0]   out_index;
  logic [7:0]   out_alt_index;
  logic [19:0]  out_fingerprint;
  logic [6:0]   out_backend_index;

  int checked = 0;
  int errors = 0;

  always #0.42 clk = ~clk;

  flow_hash dut (
    .clk               (clk),
    .in_valid          (in_valid),
    .in_tuple          (in_tuple),
    .out_valid         (out_valid),
    .out_index         (out_index),
    .out_alt_index     (out_alt_index),
    .out_fingerprint   (out_fingerprint),
    .out_backend_index (out_backend_index)
  );

  // Hold the tuple for cycles 0 and 1 and compare in cycle 2
  task automatic check_tuple(logic [295:0] tuple);
    hash_t expected;
    expected = flow_hash(tuple);
    @(negedge clk);
    in_tuple = tuple;
    in_valid = 1'b1;
    @(negedge clk);
    in_valid = 1'b0;
    @(negedge clk);
    if (out_valid !== 1'b1 || out_index !== expected.index || out_alt_index !== expected.alt
        || out_fingerprint !== expected.fingerprint || out_backend_index !== expected.backend_index) begin
      errors++;
      if (errors <= 5)
        $display("tuple %h: index %h alt %h fingerprint %h backend index %h, expected %h %h %h %h",
                 tuple, out_index, out_alt_index, out_fingerprint, out_backend_index,
                 expected.index, expected.alt, expected.fingerprint, expected.backend_index);
    end
    checked++;
  endtask

  initial begin
    random_seed(64'd7);

    // Watchdog
    fork
      begin
        #200000;
        $display("FAIL flow_hash_tb: watchdog");
        $finish;
      end
    join_none

    $display("zero and all-ones tuples");
    check_tuple('0);
    check_tuple('1);

    $display("one tuple bit set, for each of the 296 bits");
    for (int bit_index = 0; bit_index < 296; bit_index++) check_tuple(296'(1) << bit_index);

    $display("%0d random tuples", RANDOM_TUPLES);
    for (int k = 0; k < RANDOM_TUPLES; k++) check_tuple(random_tuple());

    $display("%0d tuples checked, %0d wrong", checked, errors);
    if (errors == 0) $display("PASS flow_hash_tb");
    else $display("FAIL flow_hash_tb");
    $finish;
  end

endmodule
