// Glassfish-FT top-level testbench

module glassfish_ft_tb;
  import glassfish_model_pkg::*;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h010;
  localparam logic [11:0] REG_AGE_TICK = 12'h014;
  localparam logic [11:0] REG_COOKIE_TICK = 12'h018;
  localparam logic [11:0] REG_COOKIE_TIME = 12'h01C;
  localparam logic [11:0] REG_AGE_TIME = 12'h020;
  localparam logic [11:0] REG_OCCUPANCY = 12'h024;
  localparam logic [11:0] REG_SECRET0 = 12'h030;
  localparam logic [11:0] REG_BIST_STATUS = 12'h040;
  localparam logic [11:0] REG_LOOKUPS = 12'h080;
  localparam logic [11:0] REG_HITS = 12'h084;
  localparam logic [11:0] REG_INSERTS = 12'h088;
  localparam logic [11:0] REG_COOKIES_ISSUED = 12'h08C;
  localparam logic [11:0] REG_COOKIES_ACCEPTED = 12'h090;
  localparam logic [11:0] REG_COOKIES_REJECTED = 12'h094;
  localparam logic [11:0] REG_DELETES = 12'h098;
  localparam logic [11:0] REG_RECLAIMS = 12'h09C;
  localparam logic [11:0] REG_RELOCATIONS = 12'h0A0;
  localparam logic [11:0] REG_MISSES = 12'h0A4;
  localparam logic [11:0] REG_BACKEND0 = 12'h400;

  localparam logic [31:0] BLOCK_ID = 32'h474C4654;
  localparam logic [31:0] TAP_IDCODE = 32'h1F7A00D3;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_RUNBIST = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Clocks and resets
  real  period_ns = 0.84;
  logic clk = 0;
  logic axi_aclk = 0;
  logic jtag_tck = 0;
  logic rst_n = 0;
  logic axi_aresetn = 0;
  logic jtag_trst_n = 0;

  // Lookup link
  logic         lookup_valid = 0;
  wire          lookup_ready;
  logic [295:0] lookup_tuple = '0;
  logic [7:0]   lookup_flags = 0;
  logic [1:0]   lookup_mss_class = 0;
  logic [31:0]  lookup_ack = 0;
  logic [15:0]  lookup_tag = 0;

  // Result link
  wire          result_valid;
  logic         result_ready = 0;
  wire          result_hit;
  wire [2:0]    result_action;
  wire [5:0]    result_backend;
  wire [31:0]   result_cookie;
  wire [15:0]   result_tag;

  // Pass-through bus
  logic [521:0] pass_in = '0;
  wire  [521:0] pass_out;

  // AXI4-Lite
  logic         s_axi_awvalid = 0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = 0;
  logic         s_axi_wvalid = 0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = 0;
  logic [3:0]   s_axi_wstrb = 0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = 0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  // Test access port
  logic         jtag_tms = 1;
  logic         jtag_tdi = 0;
  wire          jtag_tdo;
  wire          jtag_tdo_en;

  // Scan, held off
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  glassfish_ft dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_aclk         (axi_aclk),
    .axi_aresetn      (axi_aresetn),
    .jtag_tck         (jtag_tck),
    .jtag_trst_n      (jtag_trst_n),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_tuple     (lookup_tuple),
    .lookup_flags     (lookup_flags),
    .lookup_mss_class (lookup_mss_class),
    .lookup_ack       (lookup_ack),
    .lookup_tag       (lookup_tag),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_hit       (result_hit),
    .result_action    (result_action),
    .result_backend   (result_backend),
    .result_cookie    (result_cookie),
    .result_tag       (result_tag),
    .pass_in          (pass_in),
    .pass_out         (pass_out),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .jtag_tms         (jtag_tms),
    .jtag_tdi         (jtag_tdi),
    .jtag_tdo         (jtag_tdo),
    .jtag_tdo_en      (jtag_tdo_en),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run state
  string  test_name = "";
  longint unsigned seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int     errors = 0;
  int     selected = 0;
  bit     trace = 0;
  bit     checking = 1;
  bit     finished = 0;
  int     core_reset_events = 0;
  int     core_reset_seen_events = 0;
  longint core_reset_cycle = -1;
  longint last_axi_reset_cycle = -1;
  int     history_at_reset = 0;
  int     core_low_edges = 0;
  int     axi_low_edges = 0;
  longint last_core_fall_cycle = -1;
  bit     axi_reset_acted = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    if (model_lost) fail({"the model cannot follow the table: ", model_lost_reason});
    $display("cycles %0d, lookups taken %0d, results %0d", cycle, taken_count, result_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Clocks
  // The AXI clock toggles in the same statement group as the core clock, so
  // both domains see one edge and cross-domain paths keep their timing.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.84;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    #7.3;
    forever begin
      #10.0;
      jtag_tck = ~jtag_tck;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge rst_n) begin
    core_reset_events++;
    last_core_fall_cycle = cycle;
  end
  always @(negedge axi_aresetn) last_axi_reset_cycle = cycle;

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end
    if (errors > 60 && !finished) finish_run();
  end

  // ---------------------------------------------------------------------
  // Lookup traffic

  localparam int GEN_QUEUE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_JUNK = 3;
  localparam int GEN_COOKIES = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Kinds of queued lookups
  localparam int SEND_SYN = 0;
  localparam int SEND_ACK_COOKIE = 1;
  localparam int SEND_ACK = 2;
  localparam int SEND_RST = 3;
  localparam int SEND_FIN = 4;
  localparam int SEND_OTHER = 5;
  localparam int SEND_SYNACK = 6;

  typedef struct {
    int           kind;
    logic [295:0] tuple;
    logic [31:0]  extra;
    logic [15:0]  tag;
  } order_t;

  typedef struct {
    lookup_t request;
    bit      clear_before;
    longint  first_valid_cycle;
  } flight_t;

  int       generator = GEN_QUEUE;
  int       ready_mode = READY_ALWAYS;
  int       ready_percent = 70;
  int       idle_percent = 0;
  order_t   order_queue [$];
  flight_t  in_flight [$];
  lookup_t  offered;
  bit       offering = 0;
  logic [15:0] next_tag = 0;
  longint   taken_count = 0;
  longint   last_take_cycle = -1;
  bit       lookup_gap = 1;
  bit       ready_last = 0;
  bit       clear_expected = 0;
  longint   clear_gap = 64;
  int       result_pause = 0;

  // Lookups must not be taken while ENABLE is 0. An ENABLE write can take
  // effect from the cycle its address is taken until eight cycles after its
  // response.
  longint   enable_from = -1;
  longint   enable_until = -1;

  // Results
  result_t  result_by_tag [65536];
  bit       result_seen [65536];
  int       expected_action [65536];
  result_t  last_result;
  longint   result_count = 0;
  longint   worst_latency = 0;
  longint   action_count [8];
  bit       result_held = 0;
  result_t  held_result;

  // Rate measurement over a window of cycles
  longint   measure_from = -1;
  longint   measure_to = -1;
  longint   measure_taken = 0;

  // Tuples for the tests, drawn once
  localparam int TUPLES = 4096;
  logic [295:0] tuple_store [TUPLES];
  int           tuple_next = 0;

  function automatic logic [295:0] fresh();
    tuple_next = (tuple_next + 1) % TUPLES;
    return tuple_store[tuple_next];
  endfunction

  // Tuples that share a bucket pair come from one process, which keeps the
  // hash code in one place. make_pairs fills pair_out from the lists of
  // indexes and fingerprint hashes in one exchange.
  bit           pair_start = 0;
  int           pair_count = 0;
  logic [7:0]   pair_index [TUPLES];
  logic [7:0]   pair_mix [TUPLES];
  logic [295:0] pair_out [TUPLES];
  logic [295:0] pair_tuple = '0;

  initial begin
    forever begin
      wait (pair_start);
      for (int k = 0; k < pair_count; k++) pair_out[k] = tuple_with_pair(fresh(), pair_index[k], pair_mix[k]);
      pair_start = 0;
    end
  end

  task automatic make_pairs(input int count);
    pair_count = count;
    pair_start = 1;
    wait (!pair_start);
  endtask

  task automatic make_pair(input logic [7:0] index, input logic [7:0] mix);
    pair_index[0] = index;
    pair_mix[0] = mix;
    make_pairs(1);
    pair_tuple = pair_out[0];
  endtask

  function automatic logic [15:0] send(int kind, logic [295:0] tuple, logic [31:0] extra = 0, int expected = -1);
    order_t order;
    next_tag++;
    result_seen[next_tag] = 0;
    expected_action[next_tag] = expected;
    order.kind = kind;
    order.tuple = tuple;
    order.extra = extra;
    order.tag = next_tag;
    order_queue.push_back(order);
    return next_tag;
  endfunction

  function automatic lookup_t build_lookup(order_t order);
    lookup_t request;
    request.tuple = order.tuple;
    request.tag = order.tag;
    request.mss = 2'(random32());
    request.ack = random32();
    request.offer_cycle = -1;
    request.take_cycle = -1;
    request.result_cycle = -1;
    case (order.kind)
      SEND_SYN: request.flags = FLAG_SYN;
      SEND_ACK_COOKIE: begin
        request.flags = FLAG_ACK;
        request.ack = order.extra + 32'd1;
      end
      SEND_ACK: request.flags = FLAG_ACK | FLAG_PSH;
      SEND_RST: request.flags = FLAG_RST | FLAG_ACK;
      SEND_FIN: request.flags = FLAG_FIN | FLAG_ACK;
      SEND_SYNACK: request.flags = FLAG_SYN | FLAG_ACK;
      default: request.flags = 8'h00;
    endcase
    return request;
  endfunction

  function automatic bit enable_allows(longint take);
    return enable_from >= 0 && take >= enable_from && (enable_until < 0 || take <= enable_until);
  endfunction

  // Check one result against the model and the test's expectation
  task automatic take_result(flight_t flight, result_t result);
    string problem;
    lookup_t request;
    request = flight.request;
    request.result_cycle = cycle;
    if (flight.clear_before) begin
      clear_table();
      if (trace) $display("cycle %0d: the table was cleared before the lookup taken in cycle %0d", cycle, request.take_cycle);
    end
    problem = check_lookup(request, result);
    if (trace)
      $display("cycle %0d: lookup tag %h flags %h ack %h tuple %h taken %0d: hit %0d action %0d backend %0d cookie %h",
               cycle, request.tag, request.flags, request.ack, request.tuple[295:264], request.take_cycle, result.hit,
               result.action, result.backend, result.cookie);
    if (problem != "")
      fail($sformatf("lookup tag %h (flags %h, ack %h, taken in cycle %0d, tuple %h...): %s; result hit %0d action %0d backend %0d cookie %h",
                     request.tag, request.flags, request.ack, request.take_cycle, request.tuple[295:264], problem,
                     result.hit, result.action, result.backend, result.cookie));
    if (expected_action[request.tag] >= 0 && result.action != 3'(expected_action[request.tag]))
      fail($sformatf("lookup tag %h (flags %h): expected %s, got %s", request.tag, request.flags,
                     action_name(3'(expected_action[request.tag])), action_name(result.action)));
    result_by_tag[request.tag] = result;
    result_seen[request.tag] = 1;
    result_count++;
    action_count[result.action]++;
    if (flight.first_valid_cycle - request.offer_cycle > worst_latency)
      worst_latency = flight.first_valid_cycle - request.offer_cycle;
    note_result(request, result);
  endtask

  // Monitors and drivers on the core clock
  always @(posedge clk) begin
    result_t sampled;
    flight_t flight;
    if (!finished) begin
      sampled.hit = result_hit;
      sampled.action = result_action;
      sampled.backend = result_backend;
      sampled.cookie = result_cookie;
      sampled.tag = result_tag;

      check_pass_through();

      // Core reset rules
      // The reset acts through its synchronizer. From the fifth edge after
      // rst_n falls the link outputs must be low, and what was in flight is
      // gone.
      core_low_edges = rst_n ? 0 : core_low_edges + 1;
      if (core_low_edges >= 5 && checking) begin
        if (lookup_ready === 1'b1) fail("lookup_ready high four cycles after rst_n fell");
        if (result_valid === 1'b1) fail("result_valid high four cycles after rst_n fell");
        if (core_reset_cycle < 0 || core_reset_seen_events != core_reset_events) begin
          core_reset_seen_events = core_reset_events;
          core_reset_cycle = cycle;
          in_flight.delete();
          result_held = 0;
          lookup_gap = 1;
          enable_from = -1;
          enable_until = -1;
          history_at_reset = history_count;
          core_reset(cycle);
        end
      end

      // Lookup link, once the first reset has acted
      if (core_low_edges < 5 && checking && core_reset_cycle >= 0) begin
        if (lookup_ready === 1'b1 && ready_last) fail("lookup_ready high in two cycles in a row");
        if (offering && lookup_ready === 1'b1) begin
          offered.take_cycle = cycle;
          offered.back_to_back = !lookup_gap;
          lookup_gap = 0;
          if (!enable_allows(cycle)) fail("lookup taken while ENABLE is 0");
          flight.request = offered;
          flight.clear_before = clear_expected && (cycle - last_take_cycle > clear_gap);
          if (flight.clear_before) clear_expected = 0;
          flight.first_valid_cycle = -1;
          in_flight.push_back(flight);
          taken_count++;
          last_take_cycle = cycle;
          if (cycle >= measure_from && cycle < measure_to) measure_taken++;
          offering = 0;
        end else if (lookup_ready === 1'b1) begin
          lookup_gap = 1;
        end
      end
      ready_last = core_low_edges < 5 && lookup_ready === 1'b1;

      // Result link
      if (core_low_edges < 5 && checking && core_reset_cycle >= 0) begin
        if (result_held) begin
          if (result_valid !== 1'b1) fail("result_valid dropped before the result was taken");
          else if (sampled != held_result) fail("result changed while it waited for result_ready");
        end
        result_held = 0;
        if (result_valid === 1'b1) begin
          if (in_flight.size() == 0) begin
            fail($sformatf("result (tag %h, action %0d) with no lookup in flight", sampled.tag, sampled.action));
          end else begin
            if (in_flight[0].first_valid_cycle < 0) in_flight[0].first_valid_cycle = cycle;
            if (result_ready) begin
              flight = in_flight.pop_front();
              take_result(flight, sampled);
            end else begin
              result_held = 1;
              held_result = sampled;
            end
          end
        end
        if (in_flight.size() > 0 && cycle - in_flight[0].request.take_cycle > 6000 && result_pause == 0) begin
          fail($sformatf("no result for the lookup taken in cycle %0d", in_flight[0].request.take_cycle));
          in_flight.delete();
        end
      end

      drive_lookup();
      drive_result_ready();
    end
  end

  task automatic drive_lookup();
    order_t order;
    if (!offering) begin
      case (generator)
        GEN_QUEUE: begin
          if (order_queue.size() > 0) begin
            order = order_queue.pop_front();
            offered = build_lookup(order);
            offering = 1;
          end
        end
        GEN_WORKLOAD: begin
          offered = workload_request();
          next_tag++;
          offered.tag = next_tag;
          expected_action[next_tag] = -1;
          offering = 1;
        end
        GEN_RANDOM: begin
          if (random_below(100) >= idle_percent) begin
            offered = random_request();
            next_tag++;
            offered.tag = next_tag;
            expected_action[next_tag] = -1;
            offering = 1;
          end
        end
        GEN_COOKIES: begin
          offered = cookie_request();
          next_tag++;
          offered.tag = next_tag;
          expected_action[next_tag] = -1;
          offering = 1;
        end
        GEN_JUNK: begin
          order.kind = random_below(7);
          order.tuple = random_tuple();
          order.tag = 16'(random32());
          offered = build_lookup(order);
          offered.flags = 8'(random32());
          offering = random_below(2) == 1;
        end
        default: ;
      endcase
      if (offering) offered.offer_cycle = cycle + 1;
    end
    lookup_valid <= offering;
    if (offering) begin
      lookup_tuple <= offered.tuple;
      lookup_flags <= offered.flags;
      lookup_ack <= offered.ack;
      lookup_mss_class <= offered.mss;
      lookup_tag <= offered.tag;
    end
  endtask

  task automatic drive_result_ready();
    case (ready_mode)
      READY_ALWAYS: result_ready <= 1;
      READY_LOW: result_ready <= 0;
      default: begin
        if (result_pause > 0) begin
          result_pause--;
          result_ready <= 0;
        end else if (random_below(2000) == 0) begin
          result_pause = 20 + random_below(300);
          result_ready <= 0;
        end else begin
          result_ready <= random_below(100) < ready_percent;
        end
      end
    endcase
  endtask

  // Pass-through bus
  // The value driven after edge k is registered at edges k+1 and k+2, so
  // pass_out sampled at edge k+3 must hold it.
  logic [521:0] pass_driven [4];

  task automatic check_pass_through();
    logic [521:0] next;
    if (cycle >= 4 && pass_out !== pass_driven[(cycle - 3) % 4])
      fail($sformatf("pass_out is not pass_in of two cycles before (bits 521:490 differ by %h)",
                     pass_out[521:490] ^ pass_driven[(cycle - 3) % 4][521:490]));
    for (int k = 0; k < 16; k++) next[32*k +: 32] = random32();
    next[521:512] = 10'(random32());
    pass_driven[cycle % 4] = next;
    pass_in <= next;
  endtask

  // Wait for all queued lookups and their results
  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while ((order_queue.size() > 0 || offering || in_flight.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("lookups did not drain: %0d queued, %0d in flight", order_queue.size(), in_flight.size()));
    @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Send one lookup alone and keep its result in last_result
  task automatic expect_lookup(input int kind, input logic [295:0] tuple, input logic [31:0] extra, input int expected);
    logic [15:0] tag;
    tag = send(kind, tuple, extra, expected);
    drain();
    last_result = result_by_tag[tag];
    if (!result_seen[tag]) begin
      fail($sformatf("no result for tag %h", tag));
      last_result = '0;
    end
  endtask

  task automatic expect_tag(input logic [15:0] tag, input int expected);
    if (!result_seen[tag]) fail($sformatf("no result for tag %h", tag));
    else if (result_by_tag[tag].action != 3'(expected))
      fail($sformatf("tag %h: expected action %0d, got %0d", tag, expected, result_by_tag[tag].action));
  endtask

  // ---------------------------------------------------------------------
  // AXI4-Lite master
  // One process performs every access, so that the access code exists once
  // however many places start one. Delays are in AXI cycles from the start.
  // axi_completed is 0 when an AXI reset dropped the access. The response
  // is checked against the register map, and the model takes every write
  // that the block accepted.

  logic [1:0]  axi_response = 0;
  logic [31:0] axi_data = 0;
  bit          axi_completed = 0;
  longint      axi_accept_cycle = 0;
  longint      axi_response_cycle = 0;
  bit          axi_cut = 0;
  bit          axi_cut_early = 0;

  bit          agent_start = 0;
  bit          agent_write = 0;
  logic [11:0] agent_address = 0;
  logic [31:0] agent_data = 0;
  logic [3:0]  agent_strobe = 0;
  int          agent_address_delay = 0;
  int          agent_data_delay = 0;
  int          agent_response_delay = 0;
  bit          agent_compare = 0;
  logic [31:0] agent_expected = 0;

  function automatic int register_kind(logic [11:0] address);
    if (address[1:0] != 0) return 0;
    if (address >= REG_BACKEND0 && address <= 12'h5FC) return 2;
    if (address >= REG_LOOKUPS && address <= REG_MISSES) return 1;
    case (address)
      REG_ID, REG_STATUS, REG_OCCUPANCY, REG_BIST_STATUS: return 1;
      REG_CONTROL, REG_THRESHOLD, REG_AGE_LIMIT, REG_AGE_TICK, REG_COOKIE_TICK, REG_COOKIE_TIME, REG_AGE_TIME: return 2;
      12'h030, 12'h034, 12'h038, 12'h03C: return 3;
      default: return 0;
    endcase
  endfunction

  task automatic agent_run();
    agent_start = 1;
    wait (!agent_start);
  endtask

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, input int response_delay);
    agent_write = 1;
    agent_address = address;
    agent_data = data;
    agent_strobe = strobe;
    agent_address_delay = address_delay;
    agent_data_delay = data_delay;
    agent_response_delay = response_delay;
    agent_compare = 0;
    agent_run();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    agent_write = 1;
    agent_address = address;
    agent_data = data;
    agent_strobe = 4'hF;
    agent_address_delay = 0;
    agent_data_delay = 0;
    agent_response_delay = 0;
    agent_compare = 0;
    agent_run();
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int response_delay);
    agent_write = 0;
    agent_address = address;
    agent_response_delay = response_delay;
    agent_compare = 0;
    agent_run();
  endtask

  task automatic axi_read(input logic [11:0] address);
    agent_write = 0;
    agent_address = address;
    agent_response_delay = 0;
    agent_compare = 0;
    agent_run();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    agent_write = 0;
    agent_address = address;
    agent_response_delay = 0;
    agent_compare = 1;
    agent_expected = expected;
    agent_run();
  endtask

  initial begin
    bit address_done, data_done;
    int core_events, steps, kind;
    longint first_valid;
    logic [1:0] expected_response;
    forever begin
      wait (agent_start);
      address_done = 0;
      data_done = 0;
      axi_completed = 0;
      axi_cut = 0;
      axi_cut_early = 0;
      axi_response = 2'b11;
      axi_data = 0;
      axi_accept_cycle = -1;
      first_valid = -1;
      core_events = core_reset_events;

      // Drive between edges and sample on the AXI edge
      @(posedge axi_aclk);
      @(negedge clk);
      for (steps = 0; steps < 4000; steps++) begin
        if (agent_write) begin
          s_axi_awvalid = !address_done && steps >= agent_address_delay;
          s_axi_awaddr = agent_address;
          s_axi_wvalid = !data_done && steps >= agent_data_delay;
          s_axi_wdata = agent_data;
          s_axi_wstrb = agent_strobe;
          s_axi_bready = steps >= agent_response_delay;
        end else begin
          s_axi_arvalid = !address_done;
          s_axi_araddr = agent_address;
          s_axi_rready = steps >= agent_response_delay;
        end
        @(posedge axi_aclk);
        if (!axi_aresetn) break;
        if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_arvalid && s_axi_arready === 1'b1)) begin
          address_done = 1;
          axi_accept_cycle = cycle;
          core_events = rst_n ? core_reset_events : core_reset_events - 1;
          if (agent_write && agent_address == REG_CONTROL && agent_strobe == 4'hF && agent_data[0] &&
              !(enable_from >= 0 && enable_until < 0)) begin
            enable_from = cycle;
            enable_until = -1;
          end
          if (agent_write && agent_strobe == 4'hF && rst_n) register_write_begin(agent_address, agent_data, cycle);
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1;
        if (first_valid < 0 && (agent_write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1)) begin
          first_valid = cycle;
          if (!address_done || (agent_write && !data_done)) fail("AXI response before the request was taken");
          axi_cut = core_events != core_reset_events;
          axi_cut_early = axi_cut && rst_n === 1'b0 && core_events == core_reset_events - 1 && cycle - last_core_fall_cycle <= 4 &&
                          axi_accept_cycle < last_core_fall_cycle;
        end
        if (agent_write && s_axi_bvalid === 1'b1 && s_axi_bready) begin
          axi_response = s_axi_bresp;
          axi_completed = 1;
        end
        if (!agent_write && s_axi_rvalid === 1'b1 && s_axi_rready) begin
          axi_response = s_axi_rresp;
          axi_data = s_axi_rdata;
          axi_completed = 1;
        end
        if (axi_completed) begin
          axi_response_cycle = cycle;
          break;
        end
        @(negedge clk);
      end
      if (steps >= 4000) fail($sformatf("AXI access to %h did not complete", agent_address));
      @(negedge clk);
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      s_axi_arvalid = 0;
      s_axi_rready = 0;

      // Check the response
      if (trace)
        $display("cycle %0d: AXI %s %h data %h strobe %b: completed %0d response %0d data %h, taken %0d, answered %0d",
                 cycle, agent_write ? "write" : "read", agent_address, agent_data, agent_strobe, axi_completed,
                 axi_response, axi_data, axi_accept_cycle, axi_response_cycle);
      kind = register_kind(agent_address);
      if (!axi_completed) begin
        // Dropped by an AXI reset
      end else if (axi_cut && !axi_cut_early) begin
        if (axi_response != RESP_SLVERR)
          fail($sformatf("%s of %h cut off by a core reset ended with response %0d", agent_write ? "write" : "read",
                         agent_address, axi_response));
      end else if (axi_cut) begin
        // Sent while the reset had not yet acted: either response, and the
        // reset clears what the write changed
      end else if (agent_write) begin
        expected_response = (agent_strobe == 4'hF && kind >= 2) ? RESP_OKAY : RESP_SLVERR;
        if (axi_response != expected_response)
          fail($sformatf("write of %h to %h with strobe %b: response %0d, expected %0d", agent_data, agent_address,
                         agent_strobe, axi_response, expected_response));
        if (axi_response == RESP_OKAY && core_reset_events == core_reset_seen_events && axi_accept_cycle > core_reset_cycle) begin
          register_write(agent_address, agent_data, axi_accept_cycle, axi_response_cycle);
          if (agent_address == REG_CONTROL && !agent_data[0]) enable_until = axi_response_cycle + 10;
        end
      end else if (kind == 0) begin
        if (axi_response != RESP_SLVERR) fail($sformatf("read of unmapped address %h: response %0d", agent_address, axi_response));
        if (axi_data != 0) fail($sformatf("read of unmapped address %h returned %h", agent_address, axi_data));
      end else begin
        if (axi_response != RESP_OKAY) fail($sformatf("read of %h: response %0d", agent_address, axi_response));
        if (agent_compare && axi_data != agent_expected)
          fail($sformatf("register %h reads %h, expected %h", agent_address, axi_data, agent_expected));
      end
      agent_start = 0;
    end
  end

  // AXI monitor
  bit          b_held = 0;
  logic [1:0]  b_held_response = 0;
  bit          r_held = 0;
  logic [33:0] r_held_value = 0;

  always @(posedge axi_aclk) begin
    axi_low_edges = axi_aresetn ? 0 : axi_low_edges + 1;
    if (axi_low_edges >= 5) axi_reset_acted = 1;
    if (checking && !finished && axi_reset_acted && core_reset_cycle >= 0) begin
      if (!axi_aresetn) begin
        if (axi_low_edges >= 5 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 ||
                                   s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
          fail("an AXI ready or valid output is high four cycles after axi_aresetn fell");
        b_held = 0;
        r_held = 0;
      end else begin
        if (core_low_edges >= 5 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
          fail("an AXI ready output is high four cycles after rst_n fell");
        if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp != b_held_response)) fail("write response changed before bready");
        if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} != r_held_value)) fail("read data changed before rready");
        b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
        b_held_response = s_axi_bresp;
        r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
        r_held_value = {s_axi_rresp, s_axi_rdata};
        if (s_axi_bvalid === 1'b1 && s_axi_bresp != RESP_OKAY && s_axi_bresp != RESP_SLVERR) fail("write response is neither OKAY nor SLVERR");
        if (s_axi_rvalid === 1'b1 && s_axi_rresp != RESP_OKAY && s_axi_rresp != RESP_SLVERR) fail("read response is neither OKAY nor SLVERR");
      end
    end
  end

  // ---------------------------------------------------------------------
  // Test access port, one process for every scan

  localparam int TAP_IR = 0;
  localparam int TAP_UPDATE = 1;
  localparam int TAP_DR = 2;
  localparam int TAP_RESET = 3;

  bit          tap_in_reset_state = 1;
  bit          tap_start = 0;
  int          tap_kind = 0;
  int          tap_length = 0;
  bit          tap_stop = 0;
  logic [63:0] tap_data_in = 0;
  logic [63:0] tap_data_out = 0;

  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  initial begin
    bit tdo;
    forever begin
      wait (tap_start);

      // Leave Test-Logic-Reset for Run-Test/Idle
      if (tap_in_reset_state || tap_kind == TAP_RESET) begin
        if (tap_kind == TAP_RESET) repeat (5) tap_clock(1, 0, tdo);
        tap_clock(0, 0, tdo);
        tap_in_reset_state = 0;
      end

      // Walk to Shift-IR or Shift-DR and shift
      if (tap_kind == TAP_IR || tap_kind == TAP_DR) begin
        tap_clock(1, 0, tdo);
        if (tap_kind == TAP_IR) tap_clock(1, 0, tdo);
        tap_clock(0, 0, tdo);
        tap_clock(0, 0, tdo);
        tap_data_out = 0;
        for (int k = 0; k < tap_length; k++) begin
          tap_clock(k == tap_length - 1, tap_data_in[k], tdo);
          tap_data_out[k] = tdo;
          if (jtag_tdo_en !== 1'b1) fail("jtag_tdo_en low in a shift state");
        end
      end

      // Update and return to Run-Test/Idle
      if (tap_kind == TAP_DR || tap_kind == TAP_UPDATE || (tap_kind == TAP_IR && !tap_stop)) begin
        tap_clock(1, 0, tdo);
        tap_clock(0, 0, tdo);
        if (jtag_tdo_en !== 1'b0) fail("jtag_tdo_en high in Run-Test/Idle");
      end
      tap_start = 0;
    end
  end

  task automatic tap_run(input int kind, input int length, input logic [63:0] data_in, input bit stop);
    tap_kind = kind;
    tap_length = length;
    tap_data_in = data_in;
    tap_stop = stop;
    tap_start = 1;
    wait (!tap_start);
  endtask

  // An IR scan from Run-Test/Idle. With stop_before_update the TAP waits in
  // Exit1-IR, and tap_update_ir finishes the scan.
  task automatic tap_ir(input logic [3:0] instruction, input bit stop_before_update);
    tap_run(TAP_IR, 4, {60'b0, instruction}, stop_before_update);
    if (tap_data_out[3:0] != 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", tap_data_out[3:0]));
  endtask

  task automatic tap_update_ir();
    tap_run(TAP_UPDATE, 0, 0, 0);
  endtask

  task automatic tap_reset_by_tms();
    tap_run(TAP_RESET, 0, 0, 0);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in);
    tap_run(TAP_DR, length, data_in, 0);
  endtask

  task automatic check_idcode();
    tap_dr(32, 64'h0);
    if (tap_data_out[31:0] != TAP_IDCODE) fail($sformatf("IDCODE reads %h, expected %h", tap_data_out[31:0], TAP_IDCODE));
  endtask

  task automatic expect_bist_by_tap(input logic [12:0] expected);
    tap_dr(13, 64'h0);
    if (tap_data_out[12:0] != expected) fail($sformatf("the TAP reads BIST result %h, expected %h", tap_data_out[12:0], expected));
  endtask

  // ---------------------------------------------------------------------
  // Resets and configuration

  task automatic hold_core_reset();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * random_below(100) / 100.0));
    rst_n = 0;
    #(period_ns * 16.0);
    rst_n = 1;
  endtask

  task automatic hold_axi_reset();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * random_below(100) / 100.0));
    axi_aresetn = 0;
    #(2.0 * period_ns * 8.0);
    axi_aresetn = 1;
  endtask

  // Two TCK cycles, and at least 16 core cycles
  task automatic hold_tap_reset();
    real length;
    length = (40.0 > 16.0 * period_ns) ? 40.0 : 16.0 * period_ns;
    #(3.1 + random_below(100) / 10.0);
    jtag_trst_n = 0;
    #(length);
    jtag_trst_n = 1;
    tap_in_reset_state = 1;
  endtask

  task automatic power_on();
    rst_n = 0;
    axi_aresetn = 0;
    jtag_trst_n = 0;
    #(period_ns * 40.0 + 45.0);
    rst_n = 1;
    axi_aresetn = 1;
    jtag_trst_n = 1;
    tap_in_reset_state = 1;
    wait_cycles(4);
  endtask

  task automatic wait_clear_done();
    int polls;
    for (polls = 0; polls < 400; polls++) begin
      axi_read(REG_STATUS);
      if (axi_completed && axi_data[1:0] == 0) break;
      wait_cycles(8);
    end
    if (polls >= 400) fail("the table clear did not end");
  endtask

  logic [5:0]   backend_table [128];
  logic [127:0] secret_key = '0;

  task automatic load_secret();
    secret_key = {random32(), random32(), random32(), random32()};
    for (int w = 0; w < 4; w++) axi_write(REG_SECRET0 + 12'(4 * w), secret_key[32*w +: 32]);
  endtask

  task automatic load_backends();
    for (int n = 0; n < 128; n++) begin
      backend_table[n] = 6'(random32());
      axi_write(REG_BACKEND0 + 12'(4 * n), {26'b0, backend_table[n]});
    end
  endtask

  task automatic set_cookie_time(input int tick, input int value);
    axi_write(REG_COOKIE_TICK, tick);
    axi_write(REG_COOKIE_TIME, value);
    wait_cycles(20);
  endtask

  task automatic set_age_time(input int tick, input int value);
    axi_write(REG_AGE_TICK, tick);
    axi_write(REG_AGE_TIME, value);
    wait_cycles(20);
  endtask

  task automatic set_threshold(input int value);
    axi_write(REG_THRESHOLD, value);
    wait_cycles(20);
  endtask

  // Load the whole configuration, wait for the table clear and set ENABLE
  task automatic configure(input int threshold, input int age_limit_value, input int age_tick, input int cookie_tick);
    load_secret();
    load_backends();
    axi_write(REG_THRESHOLD, threshold);
    set_age_time(age_tick, 0);
    axi_write(REG_AGE_LIMIT, age_limit_value);
    set_cookie_time(cookie_tick, int'(random32() & 32'hFFFF));
    wait_clear_done();
    axi_write(REG_CONTROL, 1);
    wait_cycles(16);
  endtask

  // Read every counter and compare with the model
  task automatic check_counters(input bit exact_reclaims);
    int exact;
    expect_register(REG_LOOKUPS, 32'(count_lookups));
    expect_register(REG_HITS, 32'(count_hits));
    expect_register(REG_COOKIES_ISSUED, 32'(count_cookies_issued));
    expect_register(REG_COOKIES_ACCEPTED, 32'(count_cookies_accepted));
    expect_register(REG_COOKIES_REJECTED, 32'(count_cookies_rejected));
    expect_register(REG_DELETES, 32'(count_deletes));
    expect_register(REG_MISSES, 32'(count_misses));
    axi_read(REG_INSERTS);
    if (axi_data < 32'(count_inserts) || axi_data > 32'(count_inserts + count_unsure_inserts))
      fail($sformatf("INSERTS reads %0d, the model counts %0d sure and %0d unsure", axi_data, count_inserts, count_unsure_inserts));
    if (exact_reclaims) expect_register(REG_RECLAIMS, 32'(count_known_reclaims));
    axi_read(REG_RELOCATIONS);
    if (axi_data < 32'(count_relocations) || axi_data > 32'(count_relocations + count_unsure_relocations))
      fail($sformatf("RELOCATIONS reads %0d, the model counts %0d sure and %0d unsure", axi_data, count_relocations,
                     count_unsure_relocations));
    exact = occupancy_exact();
    if (exact >= 0) expect_register(REG_OCCUPANCY, 32'(exact));
  endtask

  task automatic expect_occupancy();
    int exact;
    exact = occupancy_exact();
    if (exact < 0) fail({"the model holds entries of unsure presence where an exact occupancy is needed:", describe_unsure()});
    else expect_register(REG_OCCUPANCY, exact);
  endtask

  // ---------------------------------------------------------------------
  // Workload traffic
  // SYNs of new flows alternate with the ACKs of earlier SYNs, which carry
  // the cookie that the block returned plus one.

  typedef struct {
    logic [295:0] tuple;
    logic [31:0]  cookie;
  } open_flow_t;

  open_flow_t open_flows [$];
  bit         workload_ack_turn = 0;
  longint     workload_syns = 0;
  longint     workload_acks = 0;

  function automatic lookup_t workload_request();
    open_flow_t flow;
    order_t order;
    workload_ack_turn = !workload_ack_turn;
    order.kind = SEND_SYN;
    order.tuple = random_tuple();
    order.tuple[7:0] = 8'd6;
    order.extra = 0;
    order.tag = 0;
    if (!workload_ack_turn && open_flows.size() > 0) begin
      flow = open_flows.pop_front();
      order.kind = SEND_ACK_COOKIE;
      order.tuple = flow.tuple;
      order.extra = flow.cookie;
      workload_acks++;
    end else begin
      workload_syns++;
    end
    return build_lookup(order);
  endfunction

  // ---------------------------------------------------------------------
  // Cookie traffic at a fixed threshold
  // SYNs of new flows, one in eight with FIN, alternate with ACKs. Nine ACKs
  // in ten return the cookie of the oldest SYN that got one, one in four of
  // them with PSH, and the rest belong to new flows and carry a random
  // acknowledgment number.

  open_flow_t cookie_flows [$];
  bit         cookie_ack_turn = 0;

  function automatic lookup_t cookie_request();
    open_flow_t flow;
    order_t order;
    lookup_t request;
    cookie_ack_turn = !cookie_ack_turn;
    order.kind = SEND_SYN;
    order.tuple = random_tuple();
    order.tuple[7:0] = 8'd6;
    order.extra = 0;
    order.tag = 0;
    if (!cookie_ack_turn) begin
      request = build_lookup(order);
      if (random_below(8) == 0) request.flags = FLAG_SYN | FLAG_FIN;
      return request;
    end
    if (random_below(10) < 9 && cookie_flows.size() > 0) begin
      flow = cookie_flows.pop_front();
      order.kind = SEND_ACK_COOKIE;
      order.tuple = flow.tuple;
      order.extra = flow.cookie;
      request = build_lookup(order);
      if (random_below(4) == 0) request.flags = FLAG_ACK | FLAG_PSH;
      return request;
    end
    order.kind = SEND_ACK;
    request = build_lookup(order);
    request.flags = FLAG_ACK;
    return request;
  endfunction

  // ---------------------------------------------------------------------
  // Random traffic over a pool of flows

  localparam int POOL_MAX = 256;
  logic [295:0] pool_tuple [POOL_MAX];
  logic [31:0]  pool_cookie [POOL_MAX];
  bit           pool_grouped [POOL_MAX];
  int           pool_size = 0;
  longint       group_last_offer = -1000;
  int           group_spacing = 0;

  function automatic lookup_t random_request();
    order_t order;
    int k;
    int choice;
    k = random_below(pool_size);
    if (pool_grouped[k] && cycle - group_last_offer < group_spacing) begin
      for (int tries = 0; tries < 8 && pool_grouped[k]; tries++) k = random_below(pool_size);
    end
    order.tuple = pool_tuple[k];
    if (pool_grouped[k] && cycle - group_last_offer < group_spacing) begin
      order.tuple = random_tuple();
      order.tuple[7:0] = 8'd17;
    end else if (pool_grouped[k]) begin
      group_last_offer = cycle;
    end
    order.extra = pool_cookie[k];
    order.tag = 0;
    choice = random_below(100);
    if (choice < 30) order.kind = SEND_SYN;
    else if (choice < 50) order.kind = SEND_ACK_COOKIE;
    else if (choice < 65) order.kind = SEND_ACK;
    else if (choice < 75) order.kind = SEND_RST;
    else if (choice < 85) order.kind = SEND_FIN;
    else if (choice < 92) order.kind = SEND_OTHER;
    else order.kind = SEND_SYNACK;
    return build_lookup(order);
  endfunction

  function automatic int pool_index(logic [295:0] tuple);
    for (int k = 0; k < pool_size; k++) if (pool_tuple[k] == tuple) return k;
    return -1;
  endfunction

  // Result history for counter reads taken while traffic runs
  localparam int HISTORY = 65536;
  longint     history_take [HISTORY];
  longint     history_result [HISTORY];
  logic [2:0] history_action [HISTORY];
  int         history_count = 0;

  // Cookies issued, for ACKs that return them
  logic [295:0] cookie_owner [$];
  logic [31:0]  cookie_value [$];

  function automatic logic [31:0] cookie_of(logic [295:0] tuple);
    for (int k = cookie_owner.size() - 1; k >= 0; k--) if (cookie_owner[k] == tuple) return cookie_value[k];
    return random32();
  endfunction

  // Results feed the generators
  function automatic void note_result(lookup_t request, result_t result);
    int k;
    open_flow_t flow;
    if (generator == GEN_WORKLOAD && packet_class(request.flags) == CLASS_SYN) begin
      flow.tuple = request.tuple;
      flow.cookie = result.cookie;
      open_flows.push_back(flow);
    end
    if (result.action == ACTION_COOKIE && generator == GEN_COOKIES) begin
      flow.tuple = request.tuple;
      flow.cookie = result.cookie;
      cookie_flows.push_back(flow);
    end
    if (result.action == ACTION_COOKIE && generator == GEN_RANDOM) begin
      k = pool_index(request.tuple);
      if (k >= 0) pool_cookie[k] = result.cookie;
    end
    if (result.action == ACTION_COOKIE && generator == GEN_QUEUE) begin
      cookie_owner.push_back(request.tuple);
      cookie_value.push_back(result.cookie);
      if (cookie_owner.size() > 64) begin
        void'(cookie_owner.pop_front());
        void'(cookie_value.pop_front());
      end
    end
    if (history_count < HISTORY) begin
      history_take[history_count] = request.take_cycle;
      history_result[history_count] = request.result_cycle;
      history_action[history_count] = result.action;
      history_count++;
    end
  endfunction

  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    longint      accept;
    longint      response;
    int          history_base;
  } counter_read_t;

  counter_read_t counter_reads [$];

  // A counter read while traffic runs lies between the results sent before
  // its address was taken and all results of lookups taken before its data
  // came back.
  task automatic check_counter_reads();
    longint low, high;
    logic [2:0] action;
    bit counted;
    foreach (counter_reads[n]) begin
      low = 0;
      high = 0;
      for (int k = counter_reads[n].history_base; k < history_count; k++) begin
        action = history_action[k];
        case (counter_reads[n].address)
          REG_LOOKUPS: counted = 1;
          REG_HITS: counted = action == ACTION_HIT;
          REG_MISSES: counted = action == ACTION_MISS;
          REG_DELETES: counted = action == ACTION_DELETE;
          REG_COOKIES_ISSUED: counted = action == ACTION_COOKIE;
          REG_COOKIES_ACCEPTED: counted = action == ACTION_ACCEPTED;
          default: counted = action == ACTION_REJECTED;
        endcase
        if (!counted) continue;
        if (history_result[k] <= counter_reads[n].accept) low++;
        if (history_take[k] <= counter_reads[n].response) high++;
      end
      if (counter_reads[n].value < low || counter_reads[n].value > high)
        fail($sformatf("counter %h read %0d in cycles %0d to %0d, expected %0d to %0d",
                       counter_reads[n].address, counter_reads[n].value, counter_reads[n].accept,
                       counter_reads[n].response, low, high));
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs

  `include "tb/glassfish_ft_tests.svh"

  initial begin
    for (int n = 0; n < 8; n++) action_count[n] = 0;
    for (int n = 0; n < 4; n++) pass_driven[n] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_seed(seed * 7919 + 17);
    for (int k = 0; k < TUPLES; k++) begin
      tuple_store[k] = random_tuple();
      tuple_store[k][7:0] = 8'd6;
    end
    core_reset(0);
    if (!build_pair_table()) fail("no 16-bit tuple field moves the bucket pair one to one");
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": selected = 1;
      "latency": selected = 2;
      "ordering": selected = 3;
      "aging": selected = 4;
      "cookies": selected = 5;
      "full_buckets": selected = 6;
      "bist": selected = 7;
      "reset_core": selected = 8;
      "reset_axi": selected = 9;
      "reset_tap_all": selected = 10;
      "registers": selected = 11;
      "random": selected = 12;
      "hold_churn": selected = 13;
      "fixed_threshold": selected = 14;
      "full_table": selected = 15;
      "hit_rate": selected = 16;
      "delete_churn": selected = 17;
      "walk_under_writes": selected = 18;
      "walk_under_spread_writes": selected = 19;
      "writes_racing_walk": selected = 20;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // One process for each run keeps each run's code in a function of its own
  initial begin wait (selected == 1); test_workload(); finish_run(); end
  initial begin wait (selected == 2); test_latency(); finish_run(); end
  initial begin wait (selected == 3); test_ordering(); finish_run(); end
  initial begin wait (selected == 4); test_aging(); finish_run(); end
  initial begin wait (selected == 5); test_cookies(); finish_run(); end
  initial begin wait (selected == 6); test_full_buckets(); finish_run(); end
  initial begin wait (selected == 7); test_bist(); finish_run(); end
  initial begin wait (selected == 8); test_reset_core(); finish_run(); end
  initial begin wait (selected == 9); test_reset_axi(); finish_run(); end
  initial begin wait (selected == 10); test_reset_tap_all(); finish_run(); end
  initial begin wait (selected == 11); test_registers(); finish_run(); end
  initial begin wait (selected == 12); test_random(); finish_run(); end
  initial begin wait (selected == 13); test_hold_churn(); finish_run(); end
  initial begin wait (selected == 14); test_fixed_threshold(0); finish_run(); end
  initial begin wait (selected == 15); test_fixed_threshold(1); finish_run(); end
  initial begin wait (selected == 16); test_hit_rate(); finish_run(); end
  initial begin wait (selected == 17); test_delete_churn(); finish_run(); end
  initial begin wait (selected == 18); test_walk_under_writes(0); finish_run(); end
  initial begin wait (selected == 19); test_walk_under_writes(1); finish_run(); end
  initial begin wait (selected == 20); watchdog_cycles = 60000; power_on(); writes_racing_walk(); finish_run(); end

endmodule
