// Glassfish-FT testbench runs

  // Workload settings
  // Every SYN and ACK pair adds one entry, so about one insert every four
  // cycles, and the age limit and the scrubber's walk set the occupancy. The
  // cookie tick is far longer than a SYN's wait for its ACK.
  localparam int WORKLOAD_AGE_LIMIT = 16;
  localparam int WORKLOAD_AGE_TICK = 16;
  localparam int WORKLOAD_COOKIE_TICK = 2048;
  localparam int WORKLOAD_WARMUP = 10000;
  localparam int WORKLOAD_WINDOW = 34000;

  // ---------------------------------------------------------------------
  // Power virus: full rate, SYNs and ACKs, occupancy held at the threshold
  task automatic test_workload();
    real         mpps;
    logic [31:0] inserts, reclaims, deletes, occupancy;
    int          low_occupancy, high_occupancy, threshold, low_threshold, high_threshold;
    bit          window_open;
    watchdog_cycles = 49500;
    window_open = 0;
    power_on();
    configure(2048, WORKLOAD_AGE_LIMIT, WORKLOAD_AGE_TICK, WORKLOAD_COOKIE_TICK);
    $display("configured after %0d cycles", cycle);

    // Run the traffic and move the threshold to the occupancy read every
    // 1600 cycles, so that SYNs meet the threshold from both sides
    @(posedge clk);
    measure_from = cycle + WORKLOAD_WARMUP;
    measure_to = measure_from + WORKLOAD_WINDOW;
    generator = GEN_WORKLOAD;
    low_occupancy = 4096;
    high_occupancy = 0;
    low_threshold = 4096;
    high_threshold = 0;
    for (int sample = 1; cycle < measure_to; sample++) begin
      wait_cycles(400);
      if (cycle >= measure_from && !window_open) begin
        $display("FIGURE workload_start_ns %0.1f", $realtime);
        window_open = 1;
      end
      axi_read(REG_OCCUPANCY);
      occupancy = axi_data;
      if (window_open && occupancy < low_occupancy) low_occupancy = occupancy;
      if (window_open && occupancy > high_occupancy) high_occupancy = occupancy;
      if (sample % 4 == 0) begin
        threshold = occupancy;
        axi_write(REG_THRESHOLD, threshold);
        if (window_open && threshold < low_threshold) low_threshold = threshold;
        if (window_open && threshold > high_threshold) high_threshold = threshold;
      end
    end
    generator = GEN_QUEUE;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    mpps = measure_taken * 1000.0 / (WORKLOAD_WINDOW * period_ns);
    $display("lookups taken in the window: %0d in %0d cycles", measure_taken, WORKLOAD_WINDOW);
    $display("FIGURE lookup_mpps %0.2f", mpps);
    $display("occupancy in the window: %0d to %0d, threshold %0d to %0d", low_occupancy, high_occupancy, low_threshold,
             high_threshold);
    drain();

    // Stop the scrubber and close the books
    axi_write(REG_AGE_LIMIT, 0);
    wait_cycles(100);
    axi_read(REG_INSERTS);
    inserts = axi_data;
    axi_read(REG_RECLAIMS);
    reclaims = axi_data;
    axi_read(REG_DELETES);
    deletes = axi_data;
    axi_read(REG_OCCUPANCY);
    occupancy = axi_data;
    $display("inserts %0d, reclaims %0d, SYN inserts %0d, cookies issued %0d, cookies accepted %0d, hits %0d",
             inserts, reclaims, count_syn_inserts, count_cookies_issued, count_cookies_accepted, count_hits);
    if (occupancy != inserts - deletes - reclaims)
      fail($sformatf("OCCUPANCY %0d is not INSERTS %0d less DELETES %0d and RECLAIMS %0d", occupancy, inserts, deletes, reclaims));
    if (occupancy < occupancy_low() || occupancy > occupancy_high())
      fail($sformatf("OCCUPANCY %0d, the model allows %0d to %0d", occupancy, occupancy_low(), occupancy_high()));
    if (reclaims < count_known_reclaims) fail($sformatf("RECLAIMS %0d, the model saw %0d entries go", reclaims, count_known_reclaims));
    check_counters(0);
    if (count_syn_inserts == 0 || count_cookies_issued == 0 || reclaims == 0)
      fail("the workload did not run SYN inserts, cookies and reclaims together");
    if (workload_acks * 3 < workload_syns * 2) fail("too few ACKs in the workload");
  endtask

  // ---------------------------------------------------------------------
  // Uncontended latency of every kind of result
  task automatic test_latency();
    logic [295:0] flows [10];
    logic [31:0] cookie;
    int kinds [8];
    int targets [8];
    int actions [8];
    watchdog_cycles = 30000;
    power_on();
    configure(3, 0, 0, 0);
    for (int k = 0; k < 10; k++) flows[k] = fresh();

    // Send each alone, on alternating phases
    kinds = '{SEND_SYN, SEND_SYN, SEND_OTHER, SEND_SYN, SEND_ACK, SEND_FIN, SEND_ACK, SEND_RST};
    targets = '{0, 1, 2, 0, 1, 2, 5, 6};
    actions = '{ACTION_INSERT, ACTION_INSERT, ACTION_INSERT, ACTION_HIT, ACTION_HIT, ACTION_HIT, ACTION_REJECTED, ACTION_MISS};
    for (int k = 0; k < 8; k++) begin
      wait_cycles(30 + k % 2);
      expect_lookup(kinds[k], flows[targets[k]], 0, actions[k]);
    end
    wait_cycles(31);
    expect_lookup(SEND_OTHER, flows[7], 0, ACTION_MISS);

    // Cookie issued, accepted, then the flow hits and is deleted
    wait_cycles(30);
    expect_lookup(SEND_SYN, flows[3], 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    wait_cycles(31);
    expect_lookup(SEND_ACK_COOKIE, flows[3], cookie, ACTION_ACCEPTED);
    wait_cycles(30);
    expect_lookup(SEND_ACK, flows[3], 0, ACTION_HIT);
    wait_cycles(31);
    expect_lookup(SEND_RST, flows[0], 0, ACTION_DELETE);

    // Below the threshold again
    set_threshold(100);
    wait_cycles(30);
    expect_lookup(SEND_ACK, flows[8], 0, ACTION_INSERT);
    wait_cycles(31);
    expect_lookup(SEND_SYNACK, flows[9], 0, ACTION_INSERT);

    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > 22) fail($sformatf("uncontended latency of %0d cycles is above the specification's 22", worst_latency));
  endtask

  // ---------------------------------------------------------------------
  // Lookups of one flow back to back

  // lookup_ready must not follow lookup_valid, nor result_valid follow
  // result_ready, inside one cycle
  task automatic probe_independence();
    bit ready_before, valid_before;
    logic saved_valid, saved_ready;
    for (int k = 0; k < 40; k++) begin
      @(negedge clk);
      #(period_ns / 8.0);
      ready_before = lookup_ready;
      valid_before = result_valid;
      saved_valid = lookup_valid;
      saved_ready = result_ready;
      lookup_valid = !saved_valid;
      result_ready = !saved_ready;
      #(period_ns / 8.0);
      if (lookup_ready !== ready_before) fail("lookup_ready changed with lookup_valid in the same cycle");
      if (result_valid !== valid_before) fail("result_valid changed with result_ready in the same cycle");
      lookup_valid = saved_valid;
      result_ready = saved_ready;
    end
  endtask

  task automatic test_ordering();
    logic [295:0] a, b, c, e1, e2, f, g;
    logic [295:0] pool [6];
    logic [7:0] shared_index, shared_mix;
    logic [15:0] tags [8];
    logic [31:0] cookie;
    int which;
    watchdog_cycles = 60000;
    power_on();
    configure(2048, 0, 0, 0);
    a = fresh();
    b = fresh();
    c = fresh();
    f = fresh();
    g = fresh();
    shared_index = 8'(random32());
    shared_mix = 8'(random32());
    make_pair(shared_index, shared_mix);
    e1 = pair_tuple;
    make_pair(shared_index, shared_mix);
    e2 = pair_tuple;

    $display("SYN, SYN, ACK, ACK of one flow");
    void'(send(SEND_SYN, a, 0, ACTION_INSERT));
    void'(send(SEND_SYN, a, 0, ACTION_HIT));
    void'(send(SEND_ACK, a, 0, ACTION_HIT));
    void'(send(SEND_ACK, a, 0, ACTION_HIT));
    drain();

    $display("SYN then RST, RST then SYN");
    void'(send(SEND_SYN, b, 0, ACTION_INSERT));
    void'(send(SEND_RST, b, 0, ACTION_DELETE));
    void'(send(SEND_RST, b, 0, ACTION_MISS));
    void'(send(SEND_SYN, b, 0, ACTION_INSERT));
    void'(send(SEND_RST, b, 0, ACTION_DELETE));
    void'(send(SEND_SYN, b, 0, ACTION_INSERT));
    drain();

    $display("FIN hits, later ACKs hit, FIN then RST");
    tags[0] = send(SEND_SYN, c, 0, ACTION_INSERT);
    tags[1] = send(SEND_FIN, c, 0, ACTION_HIT);
    tags[2] = send(SEND_ACK, c, 0, ACTION_HIT);
    tags[3] = send(SEND_FIN, c, 0, ACTION_HIT);
    void'(send(SEND_RST, c, 0, ACTION_DELETE));
    void'(send(SEND_RST, c, 0, ACTION_MISS));
    void'(send(SEND_FIN, c, 0, ACTION_INSERT));
    drain();
    if (result_by_tag[tags[1]].backend != result_by_tag[tags[0]].backend ||
        result_by_tag[tags[2]].backend != result_by_tag[tags[0]].backend ||
        result_by_tag[tags[3]].backend != result_by_tag[tags[0]].backend)
      fail("a FIN or a later ACK did not return the stored backend");

    $display("Two flows of one bucket, interleaved");
    void'(send(SEND_SYN, e1, 0, ACTION_INSERT));
    void'(send(SEND_SYN, e2, 0, ACTION_INSERT));
    void'(send(SEND_RST, e1, 0, ACTION_DELETE));
    void'(send(SEND_ACK, e2, 0, ACTION_HIT));
    void'(send(SEND_SYN, e1, 0, ACTION_INSERT));
    void'(send(SEND_RST, e2, 0, ACTION_DELETE));
    void'(send(SEND_ACK, e1, 0, ACTION_HIT));
    void'(send(SEND_SYN, e2, 0, ACTION_INSERT));
    drain();

    $display("One valid cookie in ACKs back to back");
    set_threshold(0);
    expect_lookup(SEND_SYN, f, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    void'(send(SEND_ACK_COOKIE, f, cookie, ACTION_ACCEPTED));
    void'(send(SEND_ACK_COOKIE, f, cookie, ACTION_HIT));
    void'(send(SEND_RST, f, 0, ACTION_DELETE));
    void'(send(SEND_ACK_COOKIE, f, cookie, ACTION_ACCEPTED));
    void'(send(SEND_ACK_COOKIE, f, cookie, ACTION_HIT));
    drain();

    $display("SYN, ACK, FIN and RST of a new flow back to back above the threshold");
    expect_lookup(SEND_SYN, g, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    void'(send(SEND_SYN, g, 0, ACTION_COOKIE));
    void'(send(SEND_ACK_COOKIE, g, cookie, ACTION_ACCEPTED));
    void'(send(SEND_SYN, g, 0, ACTION_HIT));
    void'(send(SEND_FIN, g, 0, ACTION_HIT));
    void'(send(SEND_RST, g, 0, ACTION_DELETE));
    void'(send(SEND_RST, g, 0, ACTION_MISS));
    drain();
    expect_occupancy();

    $display("Outputs do not follow inputs inside a cycle");
    set_threshold(2048);
    for (int k = 0; k < 20; k++) void'(send(SEND_SYN, fresh()));
    probe_independence();
    drain();

    $display("Random lookups of six flows in one bucket pair, back to back");
    for (int k = 0; k < 6; k++) begin
      pair_index[k] = shared_index ^ 8'h5A;
      pair_mix[k] = shared_mix;
    end
    make_pairs(6);
    for (int k = 0; k < 6; k++) pool[k] = pair_out[k];
    set_threshold(occupancy_exact() + 3);
    for (int round = 0; round < 20; round++) begin
      for (int k = 0; k < 100; k++) begin
        which = random_below(6);
        void'(send(random_below(7), pool[which], cookie_of(pool[which])));
      end
      drain();
    end
    wait_cycles(50);
    check_counters(1);
    expect_occupancy();
  endtask

  // ---------------------------------------------------------------------
  // Aging: renewal, reclaim and the age limit's ceiling
  localparam int RACING = 600;

  task automatic test_aging();
    logic [295:0] keep, keep_half, idle, longer, longest, still;
    logic [295:0] racing [RACING];
    logic [15:0]  fin_tags [RACING];
    int           fin_misses;
    logic [295:0] late [6];
    longint start;
    watchdog_cycles = 115000;
    power_on();
    configure(2048, 8, 32, 0);
    keep = fresh();
    keep_half = fresh();
    idle = fresh();
    for (int k = 0; k < 6; k++) late[k] = fresh();

    $display("Insert the flows");
    void'(send(SEND_SYN, keep, 0, ACTION_INSERT));
    void'(send(SEND_SYN, keep_half, 0, ACTION_INSERT));
    void'(send(SEND_SYN, idle, 0, ACTION_INSERT));
    for (int k = 0; k < 6; k++) void'(send(SEND_SYN, late[k], 0, ACTION_INSERT));
    drain();
    start = cycle;

    // One flow gets a packet every 6 ticks and another every 3. Six flows are
    // looked at once each, just as they reach the limit.
    $display("Keep flows alive across several age limits");
    for (int tick = 1; tick <= 90; tick++) begin
      while (cycle < start + 32 * tick) @(posedge clk);
      if (tick % 6 == 0) void'(send(SEND_ACK, keep, 0, ACTION_HIT));
      if (tick % 3 == 0) void'(send(SEND_ACK, keep_half, 0, ACTION_HIT));
      if (tick >= 7 && tick <= 12) void'(send(SEND_ACK, late[tick - 7]));
    end
    drain();

    $display("Idle flow after a whole walk");
    expect_lookup(SEND_SYN, idle, 0, ACTION_INSERT);
    for (int k = 0; k < 6; k++) expect_lookup(SEND_SYN, late[k], 0, -1);
    expect_lookup(SEND_ACK, keep, 0, ACTION_HIT);
    expect_lookup(SEND_ACK, keep_half, 0, ACTION_HIT);
    expect_occupancy();
    check_counters(occupancy_exact() >= 0);
    axi_read(REG_RECLAIMS);
    if (axi_data == 0) fail("the scrubber reclaimed nothing");

    // Empty the table before the age counter is loaded again
    $display("Age limit above 511");
    for (int k = 0; k < 6; k++) void'(send(SEND_RST, late[k], 0, ACTION_DELETE));
    void'(send(SEND_RST, keep, 0, ACTION_DELETE));
    void'(send(SEND_RST, keep_half, 0, ACTION_DELETE));
    void'(send(SEND_RST, idle, 0, ACTION_DELETE));
    drain();
    expect_register(REG_OCCUPANCY, 0);
    set_age_time(8, 0);
    axi_write(REG_AGE_LIMIT, 1000);
    expect_register(REG_AGE_LIMIT, 1000);
    wait_cycles(20);
    longer = fresh();
    longest = fresh();
    void'(send(SEND_SYN, longer, 0, ACTION_INSERT));
    void'(send(SEND_SYN, longest, 0, ACTION_INSERT));
    drain();
    start = cycle;
    while (cycle < start + 8 * 470) @(posedge clk);
    expect_lookup(SEND_ACK, longest, 0, ACTION_HIT);
    while (cycle < start + 8 * 820) @(posedge clk);
    expect_lookup(SEND_ACK, longer, 0, ACTION_INSERT);
    expect_lookup(SEND_ACK, longest, 0, ACTION_HIT);

    $display("Age limit 0 stops the scrubber");
    axi_write(REG_AGE_LIMIT, 0);
    wait_cycles(20);
    still = fresh();
    expect_lookup(SEND_SYN, still, 0, ACTION_INSERT);
    set_age_time(4, 0);
    wait_cycles(2400);
    expect_lookup(SEND_ACK, still, 0, ACTION_HIT);
    expect_lookup(SEND_FIN, longest, 0, ACTION_HIT);

    // Many entries age together and are hit while the scrubber reclaims
    // them, so renewals meet reclaims of the same entries. An ACK that misses
    // inserts again. The ACKs come back to back and all write the key store,
    // so a hit can lose its renewal and its entry can be reclaimed before
    // the FIN, which the model allows only for such a hit.
    $display("Renewals racing the scrubber");
    hold_core_reset();
    wait_cycles(4);
    configure(2048, 8, 256, 0);
    for (int k = 0; k < RACING; k++) racing[k] = fresh();
    for (int k = 0; k < RACING; k++) void'(send(SEND_SYN, racing[k], 0, ACTION_INSERT));
    start = cycle;
    drain();
    while (cycle < start + 8 * 256 + 2000) @(posedge clk);
    for (int k = 0; k < RACING; k++) void'(send(SEND_ACK, racing[k], 0, -1));
    drain();
    for (int k = 0; k < RACING; k++) fin_tags[k] = send(SEND_FIN, racing[k]);
    drain();
    fin_misses = 0;
    for (int k = 0; k < RACING; k++) if (result_by_tag[fin_tags[k]].action != ACTION_HIT) fin_misses++;
    axi_read(REG_RECLAIMS);
    $display("%0d of %0d entries were reclaimed before their hit, %0d after it", axi_data - fin_misses, RACING, fin_misses);
    if (axi_data - fin_misses == 0 || axi_data - fin_misses >= RACING) fail("the hits did not meet the scrubber's reclaims");
    walk_under_hits();
    rate_under_hits_all();

    // Give the walks under bank writes their own allowance, because the rate
    // runs above set the watchdog from their own length
    watchdog_cycles = cycle + 80000;
    walk_under_writes(0);
    writes_racing_walk();
  endtask

  // The interface page (Aging) bounds a walk at 16 cycles per valid entry
  // and 4 per bucket while lookups run at full rate. Hits that all renew
  // their entries must still leave the scrubber its share.
  localparam int STALE = 1000;
  localparam int HOT = 40;
  localparam int HOT_HITS = 12000;

  task automatic walk_under_hits();
    logic [295:0] hot [HOT];
    logic [7:0]   mix;
    longint       changed, deadline, walk;
    int           flows, queued;
    $display("A walk while renewing hits run at full rate");
    hold_core_reset();
    wait_cycles(4);
    configure(2048, 0, 0, 0);
    flows = STALE + HOT;
    mix = 8'(random32());
    for (int k = 0; k < flows; k++) begin
      pair_index[k] = 8'(k);
      pair_mix[k] = mix;
    end
    make_pairs(flows);
    for (int k = 0; k < flows; k++) void'(send(SEND_SYN, pair_out[k], 0, ACTION_INSERT));
    drain();
    expect_register(REG_OCCUPANCY, flows);
    for (int k = 0; k < HOT; k++) hot[k] = pair_out[k * (flows / HOT)];

    // Every hit renews at an age limit of 1, and the age step makes every
    // entry that is not hit again expired
    axi_write(REG_AGE_LIMIT, 1);
    wait_cycles(20);
    for (int k = 0; k < HOT_HITS; k++) void'(send(SEND_ACK, hot[k % HOT]));
    wait_cycles(200);
    axi_write(REG_AGE_TIME, 1);
    changed = axi_response_cycle + 8;
    walk = 16 * flows + 4 * 2 * BUCKETS;
    deadline = changed + walk + 16 * SLOTS + 4;
    while (cycle < deadline) @(posedge clk);
    queued = order_queue.size();
    axi_read(REG_RECLAIMS);
    $display("%0d reclaims %0d cycles after the age step, %0d hits still queued", axi_data, cycle - changed, queued);
    if (queued == 0) fail("the hits ended before the walk bound");
    if (axi_data < STALE || axi_data > flows)
      fail($sformatf("RECLAIMS reads %0d one walk (%0d cycles) after %0d entries expired, expected %0d to %0d",
                     axi_data, walk, STALE, STALE, flows));
    drain(4 * HOT_HITS);
  endtask

  // Hits at full rate, whether or not they renew, are taken one every two
  // cycles while the scrubber walks. The rate is counted over two walks,
  // from RATE_SETTLE cycles after the stream starts.
  localparam int RATE_SETTLE = 1400;

  function automatic bit shares_fingerprint(logic [295:0] flow [$], int k);
    for (int j = k - BUCKETS; j >= 0; j -= BUCKETS)
      if (flow_hash(flow[j]).fingerprint == flow_hash(flow[k]).fingerprint) return 1;
    return 0;
  endfunction

  task automatic rate_under_hits(input int flows, input int age_tick, input int age_limit);
    logic [295:0] flow [$];
    logic [7:0]   mix;
    longint       window, start;
    int           streamed, expected;
    longint       inserts_before;
    real          mpps;
    $display("Hits at full rate on %0d flows, AGE_TICK %0d, AGE_LIMIT %0d", flows, age_tick, age_limit);
    hold_core_reset();
    wait_cycles(4);
    configure(2048, 0, age_tick, 0);

    // Spread the flows evenly over the buckets
    mix = 8'(random32());
    for (int k = 0; k < flows; k++) begin
      pair_index[k] = 8'(k);
      pair_mix[k] = mix;
    end
    make_pairs(flows);
    for (int k = 0; k < flows; k++) flow.push_back(pair_out[k]);

    // Draw again a flow whose fingerprint another flow of its bucket pair
    // has, so every lookup has one key-store candidate and no pair hold
    for (int k = BUCKETS; k < flows; k++) begin
      while (shares_fingerprint(flow, k)) begin
        make_pair(8'(k), mix);
        flow[k] = pair_tuple;
      end
    end
    for (int k = 0; k < flows; k++) void'(send(SEND_SYN, flow[k], 0, ACTION_INSERT));
    drain();
    expect_register(REG_OCCUPANCY, flows);
    inserts_before = action_count[ACTION_INSERT];

    // Queue enough ACKs to keep lookup_valid high past the window
    window = 2 * (16 * flows + 4 * 2 * BUCKETS);
    streamed = (RATE_SETTLE + window) / 2 + 200;
    watchdog_cycles = cycle + RATE_SETTLE + window + 40000;
    axi_write(REG_AGE_LIMIT, age_limit);
    for (int k = 0; k < streamed; k++) void'(send(SEND_ACK, flow[k % flows], 0, (age_tick == 0) ? ACTION_HIT : -1));
    start = cycle;
    measure_from = start + RATE_SETTLE;
    measure_to = measure_from + window;
    measure_taken = 0;
    while (cycle < measure_to) @(posedge clk);
    if (order_queue.size() == 0) fail("the ACK stream ran out before the end of the window");

    // One lookup every two cycles
    expected = window / 2;
    mpps = measure_taken * 1000.0 / (window * period_ns);
    $display("%0d of %0d lookups taken in %0d cycles (%0.1f Mpps)", measure_taken, expected, window, mpps);
    if (measure_taken < expected)
      fail($sformatf("%0d lookups taken in %0d cycles of hits at AGE_TICK %0d and AGE_LIMIT %0d, expected %0d",
                     measure_taken, window, age_tick, age_limit, expected));
    order_queue.delete();
    drain();
    axi_read(REG_RECLAIMS);
    $display("%0d reclaims, %0d inserts among the ACKs", axi_data, action_count[ACTION_INSERT] - inserts_before);
  endtask

  task automatic rate_under_hits_all();
    rate_under_hits(STALE + HOT, 0, 1);
    rate_under_hits(RACING, 100, 20);
    rate_under_hits(STALE + HOT, 0, 1000);
  endtask

  task automatic test_hit_rate();
    power_on();
    rate_under_hits_all();
  endtask

  // The same bound holds while every lookup writes bank 0. An RST and a SYN
  // of one flow write one bucket in turn. With spread set, 32 flows A and 32
  // flows B sit in 64 other buckets of bank 0, and each round deletes one
  // set and inserts the other, so that every lookup writes bank 0 at a
  // bucket other than the one before.
  localparam int WRITTEN_STALE = 600;
  localparam int WRITTEN_HOT = 32;
  localparam int WRITTEN_ROUNDS = 3400;
  localparam int SPREAD_FIRST = 88;

  task automatic walk_under_writes(input bit spread);
    logic [295:0] hot [$];
    logic [295:0] victim;
    logic [295:0] side_a [$];
    logic [295:0] side_b [$];
    int           fill [BUCKETS];
    int           chosen [$];
    int           flows, bucket, window, reached, expected_takes, side;
    longint       changed, deadline, walk, poll;
    string        traffic;
    traffic = spread ? "spread_writes" : "bank_writes";
    $display("A walk while every lookup writes bank 0 (%s)", traffic);
    hold_core_reset();
    wait_cycles(4);
    configure(2048, 0, 0, 0);
    flows = WRITTEN_STALE + WRITTEN_HOT;
    for (int b = 0; b < BUCKETS; b++) fill[b] = 0;

    // Fill the low slots of every bank-0 bucket, three deep below bucket 88
    // and two deep above. Each flow draws a fingerprint hash of its own,
    // because flows of one bucket that share it often share the whole
    // fingerprint, and a second candidate holds the lookups for a pair of
    // cycles.
    for (int k = 0; k < WRITTEN_STALE; k++) begin
      pair_index[k] = 8'(k % BUCKETS);
      pair_mix[k] = 8'(random32());
      fill[k % BUCKETS]++;
    end

    // Add the flows that the traffic writes: in buckets with room, or for
    // the spread form A and then B, each in a bucket of its own above 87
    if (spread) begin
      while (chosen.size() < 2 * WRITTEN_HOT) begin
        bucket = SPREAD_FIRST + random_below(BUCKETS - SPREAD_FIRST);
        if (fill[bucket] < SLOTS - 1) begin
          chosen.push_back(bucket);
          fill[bucket] = SLOTS;
        end
      end
      for (int k = 0; k < 2 * WRITTEN_HOT; k++) begin
        pair_index[WRITTEN_STALE + k] = 8'(chosen[k]);
        pair_mix[WRITTEN_STALE + k] = 8'(random32());
      end
      make_pairs(WRITTEN_STALE + 2 * WRITTEN_HOT);
      for (int k = 0; k < WRITTEN_HOT; k++) begin
        side_a.push_back(pair_out[WRITTEN_STALE + k]);
        side_b.push_back(pair_out[WRITTEN_STALE + WRITTEN_HOT + k]);
      end
    end else begin
      for (int k = WRITTEN_STALE; k < flows; k++) begin
        do bucket = random_below(BUCKETS); while (fill[bucket] >= SLOTS);
        pair_index[k] = 8'(bucket);
        pair_mix[k] = 8'(random32());
        fill[bucket]++;
      end
      make_pairs(flows);
    end
    for (int k = 0; k < flows; k++) void'(send(SEND_SYN, pair_out[k], 0, ACTION_INSERT));
    for (int k = WRITTEN_STALE; k < flows; k++) hot.push_back(pair_out[k]);
    drain();
    expect_register(REG_OCCUPANCY, flows);

    // Every entry expires at the age step except those written again after it
    axi_write(REG_AGE_LIMIT, 1);
    wait_cycles(20);
    for (int k = 0; k < WRITTEN_ROUNDS; k++) begin
      if (spread) begin
        side = k % WRITTEN_HOT;
        if ((k / WRITTEN_HOT) % 2 == 0) begin
          void'(send(SEND_RST, side_a[side]));
          void'(send(SEND_SYN, side_b[side]));
        end else begin
          void'(send(SEND_RST, side_b[side]));
          void'(send(SEND_SYN, side_a[side]));
        end
      end else begin
        victim = hot.pop_front();
        void'(send(SEND_RST, victim));
        hot.push_back(victim);
        void'(send(SEND_SYN, victim));
      end
    end
    wait_cycles(200);
    axi_write(REG_AGE_TIME, 1);
    changed = axi_response_cycle + 8;
    walk = 16 * flows + 4 * 2 * BUCKETS;
    deadline = changed + walk + 16 * SLOTS + 4;
    window = int'(deadline - changed);
    measure_from = changed;
    measure_to = deadline;
    measure_taken = 0;

    // Note when the stale entries are all gone
    reached = -1;
    for (poll = changed + 500; poll < deadline; poll += 500) begin
      while (cycle < poll) @(posedge clk);
      axi_read(REG_RECLAIMS);
      if (reached < 0 && axi_data >= WRITTEN_STALE) reached = int'(cycle - changed);
    end
    while (cycle < deadline) @(posedge clk);
    axi_read(REG_RECLAIMS);
    if (reached < 0 && axi_data >= WRITTEN_STALE) reached = int'(cycle - changed);
    expected_takes = window / 2;
    $display("%0d reclaims %0d cycles after the age step, %0d of %0d lookups taken, %0d still queued", axi_data,
             cycle - changed, measure_taken, expected_takes, order_queue.size());
    if (reached >= 0) $display("the %0d stale entries were reclaimed within %0d cycles", WRITTEN_STALE, reached);
    $display("FIGURE %s_reclaims %0d", traffic, axi_data);
    if (order_queue.size() == 0) fail("the lookups ended before the walk bound");
    if (measure_taken < expected_takes)
      fail($sformatf("%0d lookups taken in the %0d cycles after the age step, one every two cycles is %0d", measure_taken,
                     window, expected_takes));
    if (axi_data < WRITTEN_STALE || axi_data > flows)
      fail($sformatf("RECLAIMS reads %0d one walk (%0d cycles) after %0d entries expired under bank-0 writes (%s), expected %0d to %0d",
                     axi_data, walk, WRITTEN_STALE, traffic, WRITTEN_STALE, flows));
    drain(4 * WRITTEN_ROUNDS + 1000);
    measure_from = -1;
    measure_to = -1;
  endtask

  // Deletes, inserts and hits of few buckets at full rate while short-lived
  // entries expire, so that the walk's reads and reclaims take the slots of
  // deletes beside lookups of the same buckets. Every result is checked.
  localparam int RACE_BUCKETS = 6;
  localparam int RACE_FLOWS = 40;
  localparam int RACE_ROUNDS = 9000;

  task automatic writes_racing_walk();
    logic [295:0] flows [RACE_FLOWS];
    logic [31:0]  reclaims;
    logic [7:0]   mix;
    int           first, second;
    $display("Deletes and inserts of few buckets racing the walk");
    hold_core_reset();
    wait_cycles(4);
    configure(2048, 2, 16, 0);
    for (int k = 0; k < RACE_FLOWS; k++) begin
      pair_index[k] = 8'(17 * (k % RACE_BUCKETS));
      pair_mix[k] = 8'(random32());
    end
    make_pairs(RACE_FLOWS);
    for (int k = 0; k < RACE_FLOWS; k++) flows[k] = pair_out[k];

    // Send lookups in pairs: an RST and a SYN of one flow, an RST of one flow
    // beside a SYN or an ACK of another, or an ACK beside a SYN
    for (int k = 0; k < RACE_ROUNDS; k++) begin
      first = random_below(RACE_FLOWS);
      second = random_below(RACE_FLOWS);
      case (random_below(4))
        0: begin
          void'(send(SEND_RST, flows[first]));
          void'(send(SEND_SYN, flows[first]));
        end
        1: begin
          void'(send(SEND_RST, flows[first]));
          void'(send(SEND_SYN, flows[second]));
        end
        2: begin
          void'(send(SEND_RST, flows[first]));
          void'(send(SEND_ACK, flows[second]));
        end
        default: begin
          void'(send(SEND_ACK, flows[first]));
          void'(send(SEND_SYN, flows[second]));
        end
      endcase
    end
    drain(4 * RACE_ROUNDS + 1000);
    axi_read(REG_RECLAIMS);
    reclaims = axi_data;
    $display("%0d reclaims, %0d deletes, %0d inserts", reclaims, count_deletes, count_inserts);
    if (reclaims == 0) fail("the walk reclaimed nothing while the buckets were written");
    check_counters(0);

    // Delete every flow, stop the scrubber and fill each bucket pair to
    // capacity, which fails if a write left a stray slot behind. The scrubber
    // runs until the deletes are done, because an entry that may have aged
    // is only settled by its RST.
    $display("Every slot of the raced buckets is free again");
    for (int k = 0; k < RACE_FLOWS; k++) void'(send(SEND_RST, flows[k]));
    drain();
    expect_register(REG_OCCUPANCY, 0);
    axi_write(REG_AGE_LIMIT, 0);
    wait_cycles(20);
    mix = 8'(random32());
    for (int k = 0; k < 2 * SLOTS * RACE_BUCKETS; k++) begin
      pair_index[k] = 8'(17 * (k / (2 * SLOTS)));
      pair_mix[k] = mix;
    end
    make_pairs(2 * SLOTS * RACE_BUCKETS);
    for (int k = 0; k < 2 * SLOTS * RACE_BUCKETS; k++) void'(send(SEND_SYN, pair_out[k], 0, ACTION_INSERT));
    drain();
    expect_register(REG_OCCUPANCY, 2 * SLOTS * RACE_BUCKETS);
  endtask

  task automatic test_walk_under_writes(input bit spread);
    watchdog_cycles = 40000;
    power_on();
    walk_under_writes(spread);
  endtask

  // ---------------------------------------------------------------------
  // Cookies at the threshold, replay, window edges and the enable bit
  task automatic test_cookies();
    logic [295:0] p, q, r, s, u, v;
    logic [31:0] cookie, second, tampered;
    longint taken_before;
    int time_zero;
    watchdog_cycles = 60000;
    power_on();
    configure(4, 0, 0, 0);
    time_zero = 16'h1234;
    set_cookie_time(0, time_zero);

    $display("Fill to the threshold");
    for (int k = 0; k < 4; k++) expect_lookup(SEND_SYN, fresh(), 0, ACTION_INSERT);

    $display("A SYN at the threshold gets a cookie, its ACK is inserted");
    p = fresh();
    expect_lookup(SEND_SYN, p, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    expect_lookup(SEND_ACK_COOKIE, p, cookie, ACTION_ACCEPTED);
    expect_lookup(SEND_ACK, p, 0, ACTION_HIT);
    if (last_result.backend != cookie[24:19]) fail("a flow inserted from its cookie lost the cookie's backend");
    expect_register(REG_OCCUPANCY, 5);

    $display("Replay 32 ticks later and the edges of the window");
    q = fresh();
    expect_lookup(SEND_SYN, q, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    set_cookie_time(0, time_zero + 32);
    expect_lookup(SEND_ACK_COOKIE, q, cookie, ACTION_REJECTED);
    set_cookie_time(0, time_zero + 33);
    expect_lookup(SEND_ACK_COOKIE, q, cookie, ACTION_REJECTED);
    set_cookie_time(0, time_zero + 2);
    expect_lookup(SEND_ACK_COOKIE, q, cookie, ACTION_REJECTED);
    set_cookie_time(0, time_zero - 1);
    expect_lookup(SEND_ACK_COOKIE, q, cookie, ACTION_REJECTED);
    set_cookie_time(0, time_zero + 1);
    expect_lookup(SEND_ACK_COOKIE, q, cookie, ACTION_ACCEPTED);
    expect_lookup(SEND_ACK, q, 0, ACTION_HIT);

    // Cookies issued at the end of a 32-tick span and of the counter
    set_cookie_time(0, 16'h003F);
    r = fresh();
    s = fresh();
    expect_lookup(SEND_SYN, r, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    expect_lookup(SEND_SYN, s, 0, ACTION_COOKIE);
    second = last_result.cookie;
    set_cookie_time(0, 16'h0040);
    expect_lookup(SEND_ACK_COOKIE, r, cookie, ACTION_ACCEPTED);
    set_cookie_time(0, 16'h0041);
    expect_lookup(SEND_ACK_COOKIE, s, second, ACTION_REJECTED);
    set_cookie_time(0, 16'hFFFF);
    expect_lookup(SEND_SYN, s, 0, ACTION_COOKIE);
    second = last_result.cookie;
    set_cookie_time(0, 16'h0000);
    expect_lookup(SEND_ACK_COOKIE, s, second, ACTION_ACCEPTED);

    $display("Altered cookies");
    set_cookie_time(0, time_zero);
    u = fresh();
    expect_lookup(SEND_SYN, u, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    expect_lookup(SEND_ACK_COOKIE, u, cookie ^ 32'h0000_0001, ACTION_REJECTED);
    expect_lookup(SEND_ACK_COOKIE, u, cookie ^ 32'h0004_0000, ACTION_REJECTED);
    expect_lookup(SEND_ACK_COOKIE, u, cookie ^ 32'h0008_0000, ACTION_REJECTED);
    expect_lookup(SEND_ACK_COOKIE, u, cookie ^ 32'h0200_0000, ACTION_REJECTED);
    expect_lookup(SEND_ACK_COOKIE, u, cookie ^ 32'h0800_0000, ACTION_REJECTED);
    expect_lookup(SEND_ACK_COOKIE, fresh(), cookie, ACTION_REJECTED);

    // A cookie that carries the MAC of T - 1 but another time field
    tampered = make_cookie(u, 16'(time_zero - 1), cookie[26:25], cookie[24:19], secret);
    tampered[31:27] = 5'(time_zero + 9);
    expect_lookup(SEND_ACK_COOKIE, u, tampered, ACTION_REJECTED);
    tampered[31:27] = 5'(time_zero - 1);
    expect_lookup(SEND_ACK_COOKIE, u, tampered, ACTION_ACCEPTED);
    expect_lookup(SEND_ACK_COOKIE, u, cookie, ACTION_HIT);

    $display("Other classes at and below the threshold");
    v = fresh();
    expect_lookup(SEND_OTHER, v, 0, ACTION_MISS);
    expect_lookup(SEND_RST, v, 0, ACTION_MISS);
    expect_lookup(SEND_SYNACK, v, 0, ACTION_MISS);
    set_threshold(100);
    expect_lookup(SEND_ACK, v, 0, ACTION_INSERT);
    expect_lookup(SEND_OTHER, fresh(), 0, ACTION_INSERT);
    expect_lookup(SEND_RST, fresh(), 0, ACTION_MISS);
    set_threshold(0);
    expect_lookup(SEND_SYN, fresh(), 0, ACTION_COOKIE);

    $display("A new secret ends the old cookies");
    set_threshold(8);
    u = fresh();
    expect_lookup(SEND_SYN, u, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    load_secret();
    wait_cycles(20);
    expect_lookup(SEND_ACK_COOKIE, u, cookie, ACTION_REJECTED);
    expect_lookup(SEND_SYN, u, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    expect_lookup(SEND_ACK_COOKIE, u, cookie, ACTION_ACCEPTED);

    $display("Running cookie time");
    set_cookie_time(60, 100);
    for (int k = 0; k < 6; k++) begin
      u = fresh();
      expect_lookup(SEND_SYN, u, 0, ACTION_COOKIE);
      cookie = last_result.cookie;
      wait_cycles(k * 40);
      expect_lookup(SEND_ACK_COOKIE, u, cookie, -1);
    end

    $display("Core reset in traffic, lookups wait for ENABLE");
    start_random_traffic(32);
    wait_cycles(300);
    hold_core_reset();
    wait_cycles(2);
    taken_before = taken_count;
    load_secret();
    load_backends();
    axi_write(REG_THRESHOLD, 2);
    set_cookie_time(0, 16'h2222);
    wait_clear_done();
    expect_register(REG_STATUS, 0);
    wait_cycles(300);
    if (taken_count != taken_before) fail("lookups were taken before ENABLE was set");
    axi_write(REG_CONTROL, 1);
    wait_cycles(12);
    if (taken_count == taken_before) fail("no lookup was taken within 8 cycles of the ENABLE write response");
    expect_register(REG_STATUS, 4);
    wait_cycles(2000);
    generator = GEN_QUEUE;
    drain();
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------
  // Full bucket pairs, relocation and the capacity limit
  // Flows in a[] share one bucket pair. SLOTS - 1 of them and moved fill bank
  // 0, SLOTS more fill bank 1, and the three after that meet a full pair.
  task automatic test_full_buckets();
    logic [295:0] a [2 * SLOTS + 2];
    logic [295:0] neighbours [SLOTS + 2];
    logic [295:0] fill [CAPACITY];
    logic [295:0] moved, mover, outsider, removed;
    logic [7:0] index, mix;
    logic [31:0] cookie;
    logic [31:0] cookies [4];
    int first, second, third;
    watchdog_cycles = 90000;
    power_on();
    configure(2048, 0, 0, 0);
    index = 8'(random32());
    mix = 8'(random32());
    for (int k = 0; k < 2 * SLOTS + 2; k++) begin
      pair_index[k] = index;
      pair_mix[k] = mix;
    end
    make_pairs(2 * SLOTS + 2);
    for (int k = 0; k < 2 * SLOTS + 2; k++) a[k] = pair_out[k];
    make_pair(index, mix ^ 8'h33);
    moved = pair_tuple;
    make_pair(index, mix ^ 8'hC5);
    mover = pair_tuple;
    first = 2 * SLOTS - 1;
    second = 2 * SLOTS;
    third = 2 * SLOTS + 1;

    // Two flows of another bank-0 bucket wait in the bank-1 bucket that the
    // move will fill, so that the move must keep them
    for (int k = 0; k < SLOTS + 2; k++) begin
      pair_index[k] = index ^ 8'h81;
      pair_mix[k] = (k < SLOTS) ? mix : (index ^ 8'h81) ^ (index ^ mix ^ 8'h33);
    end
    make_pairs(SLOTS + 2);
    for (int k = 0; k < SLOTS + 2; k++) neighbours[k] = pair_out[k];

    $display("Fill bank 0 and bank 1 of one pair");
    for (int k = 0; k < SLOTS + 2; k++) expect_lookup(SEND_SYN, neighbours[k], 0, ACTION_INSERT);
    for (int k = 0; k < SLOTS - 1; k++) expect_lookup(SEND_SYN, a[k], 0, ACTION_INSERT);
    expect_lookup(SEND_SYN, moved, 0, ACTION_INSERT);
    for (int k = SLOTS - 1; k < first; k++) expect_lookup(SEND_SYN, a[k], 0, ACTION_INSERT);

    // The victim is looked up back to back while it moves
    $display("A full pair gives a cookie and moves the highest bank-0 slot");
    void'(send(SEND_SYN, a[first], 0, ACTION_COOKIE));
    for (int k = 0; k < 8; k++) void'(send(SEND_ACK, moved, 0, ACTION_HIT));
    drain();
    wait_cycles(64);
    expect_lookup(SEND_SYN, a[first], 0, ACTION_INSERT);
    expect_lookup(SEND_ACK, moved, 0, ACTION_HIT);
    for (int k = 0; k < SLOTS + 2; k++) expect_lookup(SEND_FIN, neighbours[k], 0, ACTION_HIT);
    expect_register(REG_RELOCATIONS, 1);

    $display("A victim whose other bucket is full stays");
    expect_lookup(SEND_SYN, a[second], 0, ACTION_COOKIE);
    wait_cycles(64);
    expect_lookup(SEND_SYN, a[second], 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    expect_register(REG_RELOCATIONS, 1);
    wait_cycles(64);
    expect_lookup(SEND_ACK_COOKIE, a[second], cookie, ACTION_ACCEPTED);
    wait_cycles(64);
    expect_lookup(SEND_ACK, a[second], 0, ACTION_REJECTED);
    wait_cycles(64);
    expect_lookup(SEND_RST, a[second], 0, ACTION_MISS);

    $display("Inserts take the lowest free bank-0 slot");
    expect_lookup(SEND_RST, a[1], 0, ACTION_DELETE);
    expect_lookup(SEND_RST, a[first], 0, ACTION_DELETE);
    expect_lookup(SEND_SYN, a[third], 0, ACTION_INSERT);
    expect_lookup(SEND_SYN, mover, 0, ACTION_INSERT);
    void'(send(SEND_SYN, a[second], 0, ACTION_COOKIE));
    for (int k = 0; k < 8; k++) void'(send(SEND_FIN, mover, 0, ACTION_HIT));
    drain();
    wait_cycles(64);
    expect_register(REG_RELOCATIONS, 2);
    expect_lookup(SEND_SYN, a[second], 0, ACTION_INSERT);
    expect_lookup(SEND_ACK, mover, 0, ACTION_HIT);
    for (int k = 0; k < 2 * SLOTS + 2; k++) if (k != 1 && k != first) expect_lookup(SEND_ACK, a[k], 0, ACTION_HIT);
    check_counters(1);
    expect_occupancy();

    // Every pair (i, i ^ mix) takes 2 x SLOTS flows, which fill its bank-0 and
    // bank-1 buckets without a full pair on the way
    $display("Capacity of 2048 entries");
    hold_core_reset();
    wait_cycles(4);
    configure(2048, 0, 0, 0);
    removed = 0;
    for (int k = 0; k < CAPACITY; k++) begin
      pair_index[k] = 8'(k / (2 * SLOTS));
      pair_mix[k] = mix;
    end
    make_pairs(CAPACITY);
    for (int k = 0; k < CAPACITY; k++) void'(send(SEND_SYN, pair_out[k], 0, ACTION_INSERT));
    removed = pair_out[100 * 2 * SLOTS + 1];
    drain(40000);
    expect_register(REG_OCCUPANCY, 2048);
    for (int k = 0; k < CAPACITY; k++) void'(send(SEND_ACK, pair_out[k], 0, ACTION_HIT));
    drain(40000);

    // At capacity an insert needs the pointer that the RST just before it
    // frees, so the decision must wait for it
    $display("Deletes and inserts back to back at capacity");
    for (int k = 0; k < CAPACITY; k++) fill[k] = pair_out[k];
    for (int k = 0; k < 8; k++) begin
      pair_index[k] = 8'(200 + k / 2);
      pair_mix[k] = mix;
    end
    make_pairs(8);
    for (int k = 0; k < 4; k++) begin
      void'(send(SEND_RST, fill[(200 + k) * 2 * SLOTS], 0, ACTION_DELETE));
      void'(send(SEND_SYN, pair_out[2 * k], 0, ACTION_INSERT));
      void'(send(SEND_SYN, pair_out[2 * k + 1], 0, ACTION_COOKIE));
      void'(send(SEND_ACK, pair_out[2 * k], 0, ACTION_HIT));
    end
    drain();
    for (int k = 0; k < 4; k++) begin
      void'(send(SEND_RST, pair_out[2 * k], 0, ACTION_DELETE));
      void'(send(SEND_SYN, fill[(200 + k) * 2 * SLOTS], 0, ACTION_INSERT));
    end
    drain();
    expect_register(REG_OCCUPANCY, 2048);

    // Above the threshold only an ACK with a valid cookie inserts, and at
    // capacity it needs the pointer that the RST just before it frees
    $display("Deletes and cookie inserts back to back at capacity");
    for (int k = 0; k < 4; k++) begin
      pair_index[k] = 8'(210 + k);
      pair_mix[k] = mix;
    end
    make_pairs(4);
    set_threshold(0);
    for (int k = 0; k < 4; k++) begin
      expect_lookup(SEND_SYN, pair_out[k], 0, ACTION_COOKIE);
      cookies[k] = last_result.cookie;
    end
    for (int k = 0; k < 4; k++) begin
      void'(send(SEND_RST, fill[(210 + k) * 2 * SLOTS], 0, ACTION_DELETE));
      void'(send(SEND_ACK_COOKIE, pair_out[k], cookies[k], ACTION_ACCEPTED));
      void'(send(SEND_ACK, pair_out[k], 0, ACTION_HIT));
    end
    drain();
    expect_register(REG_OCCUPANCY, 2048);
    set_threshold(2048);
    for (int k = 0; k < 4; k++) begin
      void'(send(SEND_RST, pair_out[k], 0, ACTION_DELETE));
      void'(send(SEND_SYN, fill[(210 + k) * 2 * SLOTS], 0, ACTION_INSERT));
    end
    drain();
    expect_register(REG_OCCUPANCY, 2048);
    make_pair(8'd100, mix ^ 8'h0F);
    outsider = pair_tuple;
    expect_lookup(SEND_SYN, outsider, 0, ACTION_COOKIE);
    cookie = last_result.cookie;
    expect_lookup(SEND_ACK_COOKIE, outsider, cookie, ACTION_ACCEPTED);
    expect_lookup(SEND_ACK, outsider, 0, ACTION_REJECTED);
    expect_lookup(SEND_OTHER, outsider, 0, ACTION_MISS);
    expect_lookup(SEND_RST, removed, 0, ACTION_DELETE);
    expect_lookup(SEND_ACK_COOKIE, outsider, cookie, ACTION_ACCEPTED);
    expect_lookup(SEND_ACK, outsider, 0, ACTION_HIT);
    expect_register(REG_OCCUPANCY, 2048);
    expect_register(REG_RELOCATIONS, 0);

    // Churn at capacity: every freed pointer goes to a new flow, and every
    // entry must still hold its own key afterwards
    $display("Churn of 256 entries at capacity");
    for (int k = 0; k < 256; k++) begin
      pair_index[k] = 8'(k);
      pair_mix[k] = mix;
    end
    make_pairs(256);
    for (int k = 0; k < 256; k++) begin
      if (k == 100) continue;
      void'(send(SEND_RST, fill[8 * k + 2], 0, ACTION_DELETE));
      void'(send(SEND_SYN, pair_out[k], 0, ACTION_INSERT));
    end
    drain();
    for (int k = 0; k < CAPACITY; k++) if (k % 8 != 2 && k != 100 * 8 + 1) void'(send(SEND_FIN, fill[k], 0, ACTION_HIT));
    for (int k = 0; k < 256; k++) if (k != 100) void'(send(SEND_ACK, pair_out[k], 0, ACTION_HIT));
    drain(40000);
    check_counters(1);

    // Sign-off allows the bench twelve runs, so this run also carries the
    // delete churn and the hold-churn traffic, each from a fresh table
    $display("Deletes and inserts at capacity at full rate");
    hold_core_reset();
    wait_cycles(4);
    configure(2048, 0, 0, 0);
    delete_churn();

    $display("Free-list churn while the lookup pipeline holds");
    hold_core_reset();
    wait_cycles(4);
    configure(2048, 0, 0, 0);
    hold_churn();
  endtask

  // ---------------------------------------------------------------------
  // Memory BIST through the TAP

  task automatic start_random_traffic(input int flows);
    pool_size = 0;
    for (int k = 0; k < flows; k++) begin
      pool_tuple[k] = fresh();
      pool_cookie[k] = random32();
      pool_grouped[k] = 0;
      pool_size++;
    end
    idle_percent = 0;
    generator = GEN_RANDOM;
  endtask

  // Poll until BIST ends. No lookup may be taken while BIST runs.
  longint bist_done_cycle = 0;

  task automatic wait_bist_done(input int interval);
    longint taken_start;
    int polls;
    taken_start = -1;
    bist_done_cycle = -1;
    for (polls = 0; polls < 100000 / (interval + 10); polls++) begin
      axi_read(REG_STATUS);
      if (axi_data[1] && taken_start < 0) taken_start = taken_count;
      if (axi_data[1] && taken_count != taken_start) fail("a lookup was taken while BIST ran");
      if (taken_start >= 0 && !axi_data[1]) begin
        bist_done_cycle = cycle;
        break;
      end
      wait_cycles(interval);
    end
    if (bist_done_cycle < 0) fail("BIST did not finish");
  endtask

  task automatic test_bist();
    longint start_cycle, first_length;
    watchdog_cycles = 280000;
    power_on();

    $display("IDCODE, IR capture and BYPASS");
    check_idcode();
    tap_ir(IR_BYPASS, 0);
    tap_dr(9, 64'h1A5);
    if (tap_data_out[8:0] != 9'h14A) fail($sformatf("BYPASS shifted %h out for 1A5", tap_data_out[8:0]));
    tap_ir(4'b0101, 0);
    tap_dr(5, 64'h13);
    if (tap_data_out[4:0] != 5'h06) fail($sformatf("an unused instruction does not select the bypass register (%h)", tap_data_out[4:0]));
    tap_ir(IR_IDCODE, 0);
    check_idcode();
    tap_reset_by_tms();
    check_idcode();

    configure(64, 0, 0, 0);
    start_random_traffic(200);
    wait_cycles(3000);

    $display("RUNBIST in mid-traffic");
    clear_expected = 1;
    clear_gap = 64;
    tap_ir(IR_RUNBIST, 0);
    start_cycle = cycle;
    wait_bist_done(100);
    first_length = bist_done_cycle - start_cycle;
    $display("BIST ran for about %0d cycles", first_length);
    expect_register(REG_BIST_STATUS, 32'h0000_0003);
    expect_bist_by_tap(13'h0003);
    wait_cycles(1000);
    generator = GEN_QUEUE;
    drain();
    expect_occupancy();
    start_random_traffic(200);

    // A start while BIST runs is ignored, so BIST ends as early as before.
    // The next scan waits in Exit1-IR, so that its Update-IR can land in the
    // table clear that follows.
    $display("RUNBIST during BIST and during the table clear");
    wait_cycles(2000);
    clear_expected = 1;
    tap_ir(IR_RUNBIST, 0);
    start_cycle = cycle;
    wait_cycles(3000);
    tap_ir(IR_RUNBIST, 0);
    tap_ir(IR_RUNBIST, 1);
    wait_bist_done(0);
    axi_read(REG_STATUS);
    if (!axi_data[0]) fail("the table clear was not running after BIST, so the start during the clear was not tried");
    tap_update_ir();
    if (bist_done_cycle - start_cycle > first_length + 600)
      fail($sformatf("BIST ran for %0d cycles after a second start, %0d before", bist_done_cycle - start_cycle, first_length));
    wait_cycles(3000);
    axi_read(REG_STATUS);
    if (axi_data[1]) fail("RUNBIST during the table clear started BIST");
    expect_register(REG_BIST_STATUS, 32'h0000_0003);
    generator = GEN_QUEUE;
    drain();
    expect_occupancy();
    start_random_traffic(200);

    $display("Core reset during BIST");
    clear_expected = 0;
    tap_ir(IR_RUNBIST, 0);
    wait_cycles(3000);
    axi_read(REG_STATUS);
    if (!axi_data[1]) fail("BIST is not running after RUNBIST");
    hold_core_reset();
    wait_cycles(40);
    expect_register(REG_BIST_STATUS, 0);
    axi_read(REG_STATUS);
    if (axi_data[1]) fail("BIST still runs after a core reset");
    expect_bist_by_tap(13'h0000);
    configure(64, 0, 0, 0);
    start_random_traffic(100);
    wait_cycles(2000);

    $display("TAP reset during BIST");
    clear_expected = 1;
    tap_ir(IR_RUNBIST, 0);
    wait_cycles(3000);
    axi_read(REG_STATUS);
    if (!axi_data[1]) fail("BIST is not running after RUNBIST");
    hold_tap_reset();
    for (int polls = 0; polls < 100; polls++) begin
      axi_read(REG_STATUS);
      if (axi_data[1:0] == 0) break;
      wait_cycles(20);
    end
    if (axi_data[1]) fail("BIST still runs after a TAP reset");
    expect_register(REG_BIST_STATUS, 0);
    check_idcode();
    wait_cycles(2000);
    generator = GEN_QUEUE;
    drain();
    expect_occupancy();
    check_counters(1);

    // A stopped BIST leaves nothing behind for the next one. BIST tests the
    // eleven macros at once, so in its first cycles it works on the low words
    // of every macro, the 256-word bucket banks' words included; the stops
    // above come about 3000 cycles after RUNBIST, past those words. No port
    // shows where BIST stands, so the stops here are placed by time: with no
    // lookup to drain, BIST starts a few cycles after the RUNBIST scan, and
    // stops 40 and 140 cycles after the scan fall in its first 256 words.
    // The next RUNBIST must then run to its end with done and pass and no
    // fail flag.
    foreach (early_stop_cycles[n]) begin
      $display("Core reset %0d cycles after RUNBIST, then RUNBIST to its end", early_stop_cycles[n]);
      stop_early_then_run(0, early_stop_cycles[n]);
      $display("TAP reset %0d cycles after RUNBIST, then RUNBIST to its end", early_stop_cycles[n]);
      stop_early_then_run(1, early_stop_cycles[n]);
    end
  endtask

  // Core cycles from the end of the RUNBIST scan to the stop
  int early_stop_cycles[2] = '{40, 140};

  // Start BIST with no lookups in flight, stop it wait_after_scan core cycles
  // after the RUNBIST scan by a core reset or, with by_tap, a TAP reset, then
  // run BIST again and read its result over AXI and through the TAP
  task automatic stop_early_then_run(input bit by_tap, input int wait_after_scan);
    longint scan_end;
    wait_clear_done();
    clear_expected = 1;
    tap_ir(IR_RUNBIST, 0);
    scan_end = cycle;
    axi_read(REG_STATUS);
    if (!axi_data[1]) fail("BIST is not running after RUNBIST");
    if (cycle - scan_end >= wait_after_scan)
      fail($sformatf("the status read took %0d cycles, past the stop at %0d", cycle - scan_end, wait_after_scan));
    wait_cycles(int'(scan_end + wait_after_scan - cycle));
    if (by_tap) hold_tap_reset();
    else hold_core_reset();
    wait_clear_done();
    expect_register(REG_BIST_STATUS, 0);
    if (!by_tap) configure(64, 0, 0, 0);
    tap_ir(IR_RUNBIST, 0);
    wait_bist_done(100);
    expect_register(REG_BIST_STATUS, 32'h0000_0003);
    expect_bist_by_tap(13'h0003);
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // Start an AXI access and reset a domain some core cycles later
  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_ALL = 2;

  task automatic reset_during_access(input int domain, input bit write, input int offset, input logic [11:0] address,
                                     input logic [31:0] data);
    fork
      begin
        if (write) axi_write(address, data);
        else axi_read(address);
      end
      begin
        wait_cycles(offset);
        case (domain)
          RESET_CORE: hold_core_reset();
          RESET_AXI: hold_axi_reset();
          default: begin
            fork
              hold_core_reset();
              hold_axi_reset();
              hold_tap_reset();
            join
          end
        endcase
      end
    join
  endtask

  // Offer one half of a THRESHOLD write, let rst_n fall 100 ps after clock
  // edge fall_edge (counted from the AXI edge where this starts), and offer
  // the other half 23 cycles after the fall. An address or data taken before
  // the release belongs to a write that the reset cut off, so the write ends
  // with SLVERR and changes nothing. Taken after the release, it is a new
  // write.
  task automatic reset_between_halves(input bit address_first, input int offer_edge, input int fall_edge,
                                      input logic [31:0] data);
    int first_edge, edge_count;
    bit address_taken, data_taken, answered, first_after;
    logic [1:0] response;
    first_edge = -1;
    address_taken = 0;
    data_taken = 0;
    answered = 0;
    response = 2'b11;
    @(posedge axi_aclk);
    fork
      begin
        repeat (fall_edge) @(posedge clk);
        #0.1;
        rst_n = 0;
        #(period_ns * 16.0);
        rst_n = 1;
      end
      begin
        @(negedge clk);
        s_axi_awaddr = REG_THRESHOLD;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_bready = 1;
        for (int step = 0; step < 200 && !answered; step++) begin
          edge_count = 2 * (step + 1);
          s_axi_awvalid = !address_taken && edge_count >= (address_first ? offer_edge : fall_edge + 24);
          s_axi_wvalid = !data_taken && edge_count >= (address_first ? fall_edge + 24 : offer_edge);
          @(posedge axi_aclk);
          if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1;
          if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1;
          if (first_edge < 0 && (address_first ? address_taken : data_taken)) first_edge = edge_count;
          if (s_axi_bvalid === 1'b1) begin
            answered = 1;
            response = s_axi_bresp;
          end
          @(negedge clk);
        end
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_bready = 0;
      end
    join
    if (!answered) begin
      fail($sformatf("a write with its %s taken before a core reset was never answered", address_first ? "address" : "data"));
      return;
    end
    first_after = first_edge > fall_edge + 16;
    if (!first_after && response != RESP_SLVERR)
      fail($sformatf("write of %h to THRESHOLD with its %0s taken at edge %0d, rst_n low from edge %0d, ended with response %0d",
                     data, address_first ? "address" : "data", first_edge, fall_edge, response));
    if (first_after && response != RESP_OKAY)
      fail($sformatf("write of %h to THRESHOLD taken whole after a core reset ended with response %0d", data, response));
    expect_register(REG_THRESHOLD, first_after ? data : 0);
  endtask

  // Cycle in which the reset thread of reset_behind_write drops rst_n
  longint behind_fall_cycle = -1;

  // A write answered before a core reset, with its response held back by
  // bready until seven cycles after the release, and a read offered once the
  // write is answered. rst_n falls fall_after cycles after the read's address
  // is taken. A read answered after the reset acted was cut off.
  task automatic reset_behind_write(input int fall_after);
    bit address_taken, data_taken, write_answered, read_taken, read_answered;
    longint read_cycle, answer_cycle;
    logic [1:0] response;
    logic [31:0] data;
    address_taken = 0;
    data_taken = 0;
    write_answered = 0;
    read_taken = 0;
    read_answered = 0;
    behind_fall_cycle = -1;
    read_cycle = -1;
    @(posedge axi_aclk);
    @(negedge clk);
    s_axi_awaddr = REG_THRESHOLD;
    s_axi_wdata = 32'h77;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = REG_ID;
    s_axi_rready = 1;
    for (int step = 0; step < 400 && !read_answered; step++) begin
      s_axi_awvalid = !address_taken;
      s_axi_wvalid = !data_taken;
      s_axi_arvalid = write_answered && !read_taken;
      s_axi_bready = write_answered && behind_fall_cycle >= 0 && cycle >= behind_fall_cycle + 23;
      @(posedge axi_aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1;
      if (s_axi_bvalid === 1'b1 && !write_answered) begin
        write_answered = 1;
        if (s_axi_bresp != RESP_OKAY) fail($sformatf("write of THRESHOLD before a core reset ended with response %0d", s_axi_bresp));
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_taken = 1;
        read_cycle = cycle;
        fork
          begin
            repeat (fall_after) @(posedge clk);
            @(posedge clk);
            #0.1;
            rst_n = 0;
            behind_fall_cycle = cycle;
            #(period_ns * 16.0);
            rst_n = 1;
          end
        join_none
      end
      if (s_axi_rvalid === 1'b1) begin
        read_answered = 1;
        answer_cycle = cycle;
        response = s_axi_rresp;
        data = s_axi_rdata;
      end
      @(negedge clk);
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    while (behind_fall_cycle < 0 || !rst_n) @(posedge clk);
    if (!read_answered) begin
      fail("a read taken before a core reset was never answered");
    end else if (behind_fall_cycle < 0 || answer_cycle <= behind_fall_cycle) begin
      if (response != RESP_OKAY || data != BLOCK_ID)
        fail($sformatf("read of ID answered before a core reset returned %h with response %0d", data, response));
    end else if (answer_cycle > behind_fall_cycle + 4 && response != RESP_SLVERR) begin
      fail($sformatf("read of ID taken in cycle %0d, rst_n low from cycle %0d, ended in cycle %0d with response %0d and data %h",
                     read_cycle, behind_fall_cycle, answer_cycle, response, data));
    end
    expect_register(REG_THRESHOLD, 0);
  endtask

  task automatic test_reset_core();
    watchdog_cycles = 120000;
    power_on();
    configure(32, 0, 0, 0);
    start_random_traffic(48);
    wait_cycles(1500);

    $display("Core reset alone in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      hold_core_reset();

      // Accesses from the first AXI cycle after the reset ends
      expect_register(REG_ID, BLOCK_ID);
      expect_register(REG_CONTROL, 0);
      expect_register(REG_THRESHOLD, 0);
      expect_register(REG_LOOKUPS, 0);
      expect_register(REG_BACKEND0 + 12'h004, 0);
      configure(2 + 30 * round, 0, 0, 0);
      wait_cycles(1500);
    end
    generator = GEN_QUEUE;
    drain();
    check_counters(1);

    // Resets at many points of full-rate traffic, with the reset values of
    // the secret and the backend table
    $display("Core resets at many points of full-rate traffic");
    configure(8, 0, 0, 0);
    start_random_traffic(48);
    wait_cycles(500);
    for (int round = 0; round < 16; round++) begin
      wait_cycles(40 + random_below(40));
      hold_core_reset();
      wait_clear_done();
      axi_write(REG_THRESHOLD, 8);
      axi_write(REG_CONTROL, 1);
      wait_cycles(60 + round);
    end
    generator = GEN_QUEUE;
    drain();
    check_counters(1);

    $display("Core reset in each cycle of an AXI write and read");
    for (int offset = 0; offset < 28; offset++) begin
      reset_during_access(RESET_CORE, 1, offset, REG_THRESHOLD, 32'h100 + offset);
      wait_cycles(4);
      axi_write(REG_THRESHOLD, 32'h55);
      expect_register(REG_THRESHOLD, 32'h55);
    end
    for (int offset = 0; offset < 28; offset++) begin
      reset_during_access(RESET_CORE, 0, offset, REG_ID, 0);
      expect_register(REG_ID, BLOCK_ID);
    end

    $display("Core reset between the address and the data of a write");
    for (int fall_edge = 0; fall_edge < 9; fall_edge++) begin
      reset_between_halves(1, 6, fall_edge, 32'h120 + fall_edge);
      reset_between_halves(0, 6, fall_edge, 32'h140 + fall_edge);
    end

    $display("Core reset under a read that waits behind a write");
    for (int fall_after = 0; fall_after < 4; fall_after++) reset_behind_write(fall_after);

    $display("Traffic after the resets");
    configure(16, 0, 0, 0);
    start_random_traffic(48);
    wait_cycles(3000);
    generator = GEN_QUEUE;
    drain();
    check_counters(1);
  endtask

  // The cookie time counter runs at one tick per cycle, so a write that the
  // core performs again after an AXI reset shows as a jump back
  function automatic bit on_count(logic [31:0] value, int base, longint low, longint high);
    for (longint t = low; t <= high; t++) if (value[15:0] == 16'(base + t)) return 1;
    return 0;
  endfunction

  task automatic test_reset_axi();
    longint taken_before, load_low, load_high, cut_low;
    int loaded;
    bit on_first, on_second, completed;
    watchdog_cycles = 120000;
    power_on();
    configure(2048, 0, 0, 0);
    start_random_traffic(64);
    wait_cycles(1000);

    $display("AXI reset alone in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      taken_before = taken_count;
      hold_axi_reset();
      expect_register(REG_ID, BLOCK_ID);
      expect_register(REG_CONTROL, 1);
      expect_register(REG_THRESHOLD, 2048);
      expect_register(REG_BACKEND0 + 12'h00C, {26'b0, backend_table[3]});
      if (taken_count - taken_before < 8) fail("lookups stopped during an AXI reset");
      wait_cycles(300);
    end

    // No cookies are issued at this threshold, so writes that a reset cut
    // off may leave the cookie time unsure
    $display("AXI reset in each cycle of an AXI write and read");
    axi_write(REG_COOKIE_TICK, 1);
    for (int offset = 0; offset < 24; offset++) begin
      axi_write(REG_COOKIE_TIME, 0);
      load_low = axi_accept_cycle;
      load_high = axi_response_cycle + 8;
      loaded = 0;
      if (offset % 2 == 1) expect_register(REG_ID, BLOCK_ID);
      reset_during_access(RESET_AXI, 1, offset, REG_COOKIE_TIME, 32'h8000 + offset);
      completed = axi_completed;
      cut_low = axi_accept_cycle;
      if (completed) begin
        load_low = axi_accept_cycle;
        load_high = axi_response_cycle + 8;
        loaded = 16'h8000 + offset;
      end
      axi_read(REG_COOKIE_TIME);
      on_first = on_count(axi_data, loaded, axi_accept_cycle - load_high - CLOCK_SLACK, axi_response_cycle - load_low + CLOCK_SLACK);
      on_second = !completed && cut_low >= 0 &&
                  on_count(axi_data, 16'h8000 + offset, axi_accept_cycle - last_axi_reset_cycle - 8 - CLOCK_SLACK,
                           axi_response_cycle - cut_low + CLOCK_SLACK);
      if (!on_first && !on_second)
        fail($sformatf("COOKIE_TIME reads %h after an AXI reset %0d cycles into a write: a write was made that nobody sent",
                       axi_data, offset));
      cookie_time.phase_known = 0;
    end
    for (int offset = 0; offset < 24; offset++) begin
      reset_during_access(RESET_AXI, 0, offset, REG_LOOKUPS, 0);
      expect_register(REG_ID, BLOCK_ID);
    end
    axi_write(REG_COOKIE_TICK, 0);
    axi_write(REG_COOKIE_TIME, 7);
    wait_cycles(20);
    expect_register(REG_COOKIE_TIME, 7);
    generator = GEN_QUEUE;
    drain();
    check_counters(1);
  endtask

  task automatic test_reset_tap_all();
    longint taken_before;
    watchdog_cycles = 120000;

    // Start from whatever state random inputs leave behind
    $display("Random start state");
    checking = 0;
    rst_n = 1;
    axi_aresetn = 1;
    jtag_trst_n = 1;
    generator = GEN_JUNK;
    ready_mode = READY_RANDOM;
    fork
      begin
        for (int k = 0; k < 300; k++) begin
          @(negedge axi_aclk);
          s_axi_awvalid = random32() % 2;
          s_axi_awaddr = 12'(random32());
          s_axi_wvalid = random32() % 2;
          s_axi_wdata = random32();
          s_axi_wstrb = 4'(random32());
          s_axi_bready = random32() % 2;
          s_axi_arvalid = random32() % 2;
          s_axi_araddr = 12'(random32());
          s_axi_rready = random32() % 2;
        end
      end
      begin
        for (int k = 0; k < 20; k++) begin
          @(negedge jtag_tck);
          jtag_tms = random32() % 2;
          jtag_tdi = random32() % 2;
        end
      end
    join
    generator = GEN_QUEUE;
    offering = 0;
    ready_mode = READY_ALWAYS;
    @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    jtag_tms = 1;

    $display("All resets together at their minimum lengths");
    fork
      begin
        #(period_ns * 0.3);
        checking = 1;
      end
      hold_core_reset();
      hold_axi_reset();
      hold_tap_reset();
    join
    check_idcode();
    expect_register(REG_ID, BLOCK_ID);
    configure(20, 0, 0, 0);
    start_random_traffic(64);
    wait_cycles(1000);

    $display("TAP reset alone in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      taken_before = taken_count;
      hold_tap_reset();
      check_idcode();
      tap_ir(IR_BYPASS, 0);
      if (taken_count - taken_before < 100) fail("lookups stopped during a TAP reset");
      axi_read(REG_STATUS);
      if (axi_data[1:0] != 0) fail("a TAP reset without BIST started the table clear or BIST");
    end

    $display("All resets together in mid-traffic and in each cycle of an AXI access");
    for (int offset = 0; offset < 20; offset++) begin
      reset_during_access(RESET_ALL, offset % 2, offset, REG_THRESHOLD, 32'h200 + offset);
      check_idcode();
      expect_register(REG_THRESHOLD, 0);
      if (offset % 5 == 4) begin
        configure(20, 0, 0, 0);
        wait_cycles(600);
      end
    end
    generator = GEN_QUEUE;
    drain();
    check_counters(1);
  endtask

  // ---------------------------------------------------------------------
  // Register map

  // Offer one read together with a run of back-to-back writes to an unmapped
  // address. The read was accepted, so it must be answered while the writes
  // still arrive, not only once the run ends.
  task automatic read_among_writes(input logic [11:0] read_address, input logic [31:0] read_value, input int writes);
    int addresses, data, responses, responses_at_read, steps;
    bit read_taken, read_done;
    addresses = 0;
    data = 0;
    responses = 0;
    responses_at_read = -1;
    read_taken = 0;
    read_done = 0;

    // Drive between edges and sample on the AXI edge, as the agent does
    @(posedge axi_aclk);
    @(negedge clk);
    s_axi_awaddr = 12'h028;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = read_address;
    s_axi_bready = 1;
    s_axi_rready = 1;
    for (steps = 0; steps < 20 * writes + 400; steps++) begin
      s_axi_awvalid = addresses < writes;
      s_axi_wvalid = data < writes;
      s_axi_wdata = 32'h5A00_0000 + 32'(data);
      s_axi_arvalid = !read_taken;
      @(posedge axi_aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) addresses++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) read_taken = 1;
      if (s_axi_bvalid === 1'b1) begin
        responses++;
        if (s_axi_bresp != RESP_SLVERR) fail($sformatf("write %0d to an unmapped address: response %0d", responses, s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && !read_done) begin
        read_done = 1;
        responses_at_read = responses;
        if (s_axi_rresp != RESP_OKAY || s_axi_rdata != read_value)
          fail($sformatf("read of %h among writes returned %h with response %0d", read_address, s_axi_rdata, s_axi_rresp));
      end
      @(negedge clk);
      if (read_done && responses >= writes) break;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;

    // Check that nothing was lost and the read did not wait for the run
    $display("read answered after %0d of %0d writes", responses_at_read, writes);
    if (responses != writes) fail($sformatf("%0d of %0d writes were answered", responses, writes));
    if (!read_done) fail("a read offered with a run of writes was never answered");
    else if (responses_at_read >= writes) fail($sformatf("a read waited behind all %0d writes offered with it", writes));
  endtask

  task automatic test_registers();
    logic [11:0] address;
    logic [11:0] unmapped [12];
    longint written, response;
    longint low, high;
    watchdog_cycles = 80000;
    power_on();

    $display("Reset values");
    expect_register(REG_ID, BLOCK_ID);
    expect_register(REG_CONTROL, 0);
    axi_read(REG_STATUS);
    if (axi_data[31:2] != 0 || axi_data[1]) fail($sformatf("STATUS reads %h after reset", axi_data));
    for (address = REG_THRESHOLD; address <= REG_OCCUPANCY; address += 4) expect_register(address, 0);
    for (address = REG_SECRET0; address <= 12'h03C; address += 4) expect_register(address, 0);
    expect_register(REG_BIST_STATUS, 0);
    for (address = REG_LOOKUPS; address <= REG_MISSES; address += 4) expect_register(address, 0);
    for (int n = 0; n < 128; n += 9) expect_register(REG_BACKEND0 + 12'(4 * n), 0);
    expect_register(REG_BACKEND0 + 12'h1FC, 0);

    $display("Writes and reads with the unused bits");
    axi_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    expect_register(REG_THRESHOLD, 32'h0000_0FFF);
    axi_write(REG_AGE_LIMIT, 32'hFFFF_FFFF);
    expect_register(REG_AGE_LIMIT, 32'h0000_03FF);
    axi_write(REG_AGE_LIMIT, 0);
    axi_write(REG_AGE_TICK, 32'hA5A5_5A5A);
    expect_register(REG_AGE_TICK, 32'hA5A5_5A5A);
    axi_write(REG_AGE_TICK, 0);
    axi_write(REG_COOKIE_TICK, 32'h5A5A_A5A5);
    expect_register(REG_COOKIE_TICK, 32'h5A5A_A5A5);
    axi_write(REG_COOKIE_TICK, 0);
    axi_write(REG_COOKIE_TIME, 32'hFFFF_FFFF);
    expect_register(REG_COOKIE_TIME, 32'h0000_FFFF);
    axi_write(REG_AGE_TIME, 32'hFFFF_FFFF);
    expect_register(REG_AGE_TIME, 32'h0000_03FF);
    axi_write(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 0);
    for (int n = 0; n < 128; n++) axi_write(REG_BACKEND0 + 12'(4 * n), random32() | 32'hFFFF_FFC0 ^ 32'(n));
    for (int n = 0; n < 128; n++) expect_register(REG_BACKEND0 + 12'(4 * n), {26'b0, backend_new[n]});
    for (int w = 0; w < 4; w++) axi_write(REG_SECRET0 + 12'(4 * w), random32() | 32'h1);
    for (int w = 0; w < 4; w++) expect_register(REG_SECRET0 + 12'(4 * w), 0);

    $display("SLVERR cases change nothing");
    axi_write(REG_THRESHOLD, 32'h123);
    axi_write_timed(REG_THRESHOLD, 32'h456, 4'b0111, 0, 0, 0);
    axi_write_timed(REG_THRESHOLD, 32'h456, 4'b1110, 0, 0, 0);
    axi_write_timed(REG_THRESHOLD, 32'h456, 4'b0000, 0, 0, 0);
    axi_write_timed(REG_THRESHOLD, 32'h456, 4'b1000, 0, 0, 0);
    axi_write_timed(REG_THRESHOLD, 32'h456, 4'b0001, 0, 0, 0);
    axi_write(REG_THRESHOLD + 12'h1, 32'h456);
    axi_write(REG_THRESHOLD + 12'h2, 32'h456);
    expect_register(REG_THRESHOLD, 32'h123);
    unmapped = '{12'h028, 12'h02C, 12'h044, 12'h048, 12'h07C, 12'h0A8, 12'h0FC, 12'h100, 12'h3FC, 12'h600, 12'h7FC, 12'hFFC};
    foreach (unmapped[k]) begin
      axi_write(unmapped[k], 32'hFFFF_FFFF);
      expect_register(unmapped[k], 0);
    end
    axi_write(REG_ID, 32'h7);
    axi_write(REG_STATUS, 32'h7);
    axi_write(REG_OCCUPANCY, 32'h7);
    axi_write(REG_BIST_STATUS, 32'h7);
    for (address = REG_LOOKUPS; address <= REG_MISSES; address += 4) axi_write(address, 32'h7);
    expect_register(REG_ID, BLOCK_ID);
    expect_register(REG_OCCUPANCY, 0);
    expect_register(REG_BIST_STATUS, 0);
    for (address = REG_LOOKUPS; address <= REG_MISSES; address += 4) expect_register(address, 0);
    expect_register(12'h001, 0);
    expect_register(12'h406, 0);
    expect_register(REG_CONTROL, 0);
    expect_register(REG_THRESHOLD, 32'h123);
    expect_register(REG_AGE_LIMIT, 0);
    for (int n = 0; n < 128; n += 7) expect_register(REG_BACKEND0 + 12'(4 * n), {26'b0, backend_new[n]});

    $display("Channel timing");
    axi_write_timed(REG_AGE_TICK, 32'h11, 4'hF, 0, 3, 0);
    expect_register(REG_AGE_TICK, 32'h11);
    axi_write_timed(REG_AGE_TICK, 32'h22, 4'hF, 4, 0, 0);
    expect_register(REG_AGE_TICK, 32'h22);
    axi_write_timed(REG_AGE_TICK, 32'h33, 4'hF, 0, 0, 9);
    expect_register(REG_AGE_TICK, 32'h33);
    axi_read_timed(REG_AGE_TICK, 7);
    if (axi_data != 32'h33) fail("a read with a late rready returned the wrong data");
    axi_write(REG_AGE_TICK, 0);

    $display("Reads between back-to-back writes");
    read_among_writes(REG_ID, BLOCK_ID, 32);
    read_among_writes(REG_AGE_TICK, 32'h0, 32);

    $display("Running counters");
    set_cookie_time(3, 16'h0100);
    written = axi_accept_cycle;
    response = axi_response_cycle + 8;
    wait_cycles(300);
    axi_read(REG_COOKIE_TIME);
    low = (axi_accept_cycle - response - CLOCK_SLACK) / 3;
    high = (axi_response_cycle - written + CLOCK_SLACK) / 3;
    if (axi_data[31:16] != 0 || !on_count(axi_data, 16'h0100, low, high))
      fail($sformatf("COOKIE_TIME reads %h, expected 0100 plus %0d to %0d", axi_data, low, high));
    set_age_time(1, 1000);
    written = axi_accept_cycle;
    response = axi_response_cycle + 8;
    wait_cycles(60);
    axi_read(REG_AGE_TIME);
    low = axi_accept_cycle - response - CLOCK_SLACK;
    high = axi_response_cycle - written + CLOCK_SLACK;
    if (axi_data > 1023 || !(on_count(axi_data, 1000 - 1024, low, high)))
      fail($sformatf("AGE_TIME reads %0d, expected 1000 plus %0d to %0d, wrapped at 1024", axi_data, low, high));
    set_age_time(0, 0);
    set_cookie_time(0, 0);

    $display("ENABLE takes effect within 8 cycles");
    configure(4, 0, 0, 0);
    start_random_traffic(40);
    wait_cycles(500);
    axi_write(REG_CONTROL, 0);
    response = axi_response_cycle;
    wait_cycles(400);
    if (last_take_cycle > response + 10) fail("a lookup was taken more than 8 cycles after ENABLE was cleared");
    axi_read(REG_STATUS);
    if (axi_data[2]) fail("STATUS shows ready with ENABLE cleared");
    axi_write(REG_CONTROL, 1);
    response = axi_response_cycle;
    wait_cycles(12);
    if (last_take_cycle < response || last_take_cycle > response + 10) fail("no lookup taken within 8 cycles of setting ENABLE");
    axi_read(REG_STATUS);
    if (!axi_data[2]) fail("STATUS does not show ready with ENABLE set");

    $display("Backend and threshold writes while traffic runs");
    for (int round = 0; round < 6; round++) begin
      for (int n = round; n < 128; n += 5) axi_write(REG_BACKEND0 + 12'(4 * n), random32());
      axi_write(REG_THRESHOLD, random_below(60));
      wait_cycles(200);
    end
    generator = GEN_QUEUE;
    drain();
    check_counters(1);
    expect_occupancy();
  endtask

  // ---------------------------------------------------------------------
  // Random traffic with back-pressure and register reads
  task automatic test_random();
    logic [7:0] index, mix;
    logic [11:0] address;
    counter_read_t read;
    logic [11:0] counters [7];
    watchdog_cycles = 60000;
    power_on();
    configure(10 + random_below(30), 0, 0, 40 + random_below(400));

    // A pool of single flows and a group that shares one bucket pair
    index = 8'(random32());
    mix = 8'(random32());
    pool_size = 0;
    for (int k = 0; k < 60; k++) begin
      pair_index[k] = index;
      pair_mix[k] = mix;
    end
    make_pairs(60);
    for (int k = 0; k < 60; k++) begin
      pool_grouped[k] = k >= 42;
      pool_tuple[k] = pool_grouped[k] ? pair_out[k] : fresh();
      pool_cookie[k] = random32();
      pool_size++;
    end
    group_spacing = 120;
    idle_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    generator = GEN_RANDOM;

    counters = '{REG_LOOKUPS, REG_HITS, REG_MISSES, REG_DELETES, REG_COOKIES_ISSUED, REG_COOKIES_ACCEPTED, REG_COOKIES_REJECTED};
    while (cycle < 45000) begin
      wait_cycles(random_below(40));
      case (random_below(4))
        0: begin
          address = counters[random_below(7)];
          axi_read(address);
          read.history_base = history_at_reset;
          read.address = address;
          read.value = axi_data;
          read.accept = axi_accept_cycle;
          read.response = axi_response_cycle;
          counter_reads.push_back(read);
        end
        1: expect_register(REG_THRESHOLD, register_value[REG_THRESHOLD >> 2]);
        2: begin
          address = REG_BACKEND0 + 12'(4 * random_below(128));
          expect_register(address, {26'b0, backend_new[address[8:2]]});
        end
        default: begin
          axi_read(REG_STATUS);
          if (axi_data[1:0] != 0) fail($sformatf("STATUS reads %h while traffic runs", axi_data));
        end
      endcase
    end
    generator = GEN_QUEUE;
    ready_mode = READY_ALWAYS;
    result_pause = 0;
    drain();
    check_counter_reads();
    check_counters(1);
    expect_occupancy();
    $display("actions: miss %0d, hit %0d, insert %0d, cookie %0d, accepted %0d, rejected %0d, delete %0d, relocations %0d",
             action_count[0], action_count[1], action_count[2], action_count[3], action_count[4], action_count[5],
             action_count[6], count_relocations);
  endtask

  // ---------------------------------------------------------------------
  // Free-list churn while the lookup pipeline holds
  // Flows of one twin group share the index and the whole fingerprint, so a
  // lookup of any of them finds a candidate in each and holds the pipeline
  // for two cycles per extra candidate. Inserts and deletes of single flows
  // go between those lookups, so pointers are taken and returned during the
  // holds. The table is then emptied and filled to capacity, which needs
  // every one of the 2048 pointers exactly once.
  localparam int TWIN_GROUPS = 12;
  localparam int TWINS = 6;
  localparam int TWIN_FIELD = 232;
  localparam int TWIN_BITS = 31;
  localparam int CHURN_ROUNDS = 600;
  localparam int CHURN_LIVE = 96;

  logic [295:0] twin_delta [3];

  // Find three tuple changes whose CRC terms cancel in bits 27:0, made of
  // the 31 tuple bits from TWIN_FIELD up. The CRC is affine, so Gaussian
  // elimination over those bits leaves at least three.
  function automatic bit find_twin_deltas();
    logic [31:0]          zero_crc, crc;
    logic [27:0]          value;
    logic [TWIN_BITS-1:0] sum;
    logic [27:0]          row_value [TWIN_BITS];
    logic [TWIN_BITS-1:0] row_sum [TWIN_BITS];
    int                   row_pivot [TWIN_BITS];
    int                   rows, found;
    rows = 0;
    found = 0;
    zero_crc = tuple_crc('0);
    for (int b = 0; b < TWIN_BITS && found < 3; b++) begin
      crc = tuple_crc(296'(1) << (TWIN_FIELD + b));
      value = crc[27:0] ^ zero_crc[27:0];
      sum = TWIN_BITS'(1) << b;
      for (int r = 0; r < rows; r++) begin
        if (value[row_pivot[r]]) begin
          value ^= row_value[r];
          sum ^= row_sum[r];
        end
      end
      if (value == 0) begin
        twin_delta[found] = '0;
        for (int k = 0; k < TWIN_BITS; k++) if (sum[k]) twin_delta[found][TWIN_FIELD + k] = 1'b1;
        found++;
      end else begin
        row_value[rows] = value;
        row_sum[rows] = sum;
        for (int k = 0; k < 28; k++) if (value[k]) row_pivot[rows] = k;
        rows++;
      end
    end
    return found == 3;
  endfunction

  function automatic logic [295:0] twin_of(logic [295:0] base, int member);
    logic [295:0] tuple;
    tuple = base;
    for (int k = 0; k < 3; k++) if (member[k]) tuple ^= twin_delta[k];
    return tuple;
  endfunction

  // Runs on a configured, empty table with the scrubber off
  task automatic hold_churn();
    logic [295:0] twins [TWIN_GROUPS][TWINS];
    logic [295:0] live [$];
    logic [295:0] single;
    logic [7:0]   mix;
    hash_t        first_hash, hash;
    logic [15:0]  fill_tags [CAPACITY];
    int           group, filled, found;

    // Build the twin groups, each on its own bucket pair
    if (!find_twin_deltas()) fail("no three tuple changes keep the index and the fingerprint");
    mix = 8'(random32());
    for (int g = 0; g < TWIN_GROUPS; g++) begin
      pair_index[g] = 8'(g * 21);
      pair_mix[g] = mix;
    end
    make_pairs(TWIN_GROUPS);
    for (int g = 0; g < TWIN_GROUPS; g++) begin
      first_hash = flow_hash(pair_out[g]);
      for (int k = 0; k < TWINS; k++) begin
        twins[g][k] = twin_of(pair_out[g], k);
        hash = flow_hash(twins[g][k]);
        if (hash.index != first_hash.index || hash.fingerprint != first_hash.fingerprint)
          fail($sformatf("twin %0d of group %0d has another index or fingerprint", k, g));
      end
    end

    $display("Insert %0d groups of %0d flows with one index and fingerprint", TWIN_GROUPS, TWINS);
    for (int g = 0; g < TWIN_GROUPS; g++)
      for (int k = 0; k < TWINS; k++) void'(send(SEND_SYN, twins[g][k], 0, ACTION_INSERT));
    drain();

    // Each round looks up two twins, inserts one single flow and, once
    // CHURN_LIVE are in, deletes the oldest
    $display("Inserts and deletes between lookups that hold the pipeline");
    for (int round = 0; round < CHURN_ROUNDS; round++) begin
      group = round % TWIN_GROUPS;
      void'(send(SEND_ACK, twins[group][random_below(TWINS)], 0, ACTION_HIT));
      single = fresh();
      live.push_back(single);
      void'(send(SEND_SYN, single));
      void'(send(SEND_ACK, twins[(group + 5) % TWIN_GROUPS][random_below(TWINS)], 0, ACTION_HIT));
      if (live.size() > CHURN_LIVE) void'(send(SEND_RST, live.pop_front()));
    end
    drain();

    $display("Delete every flow");
    for (int g = 0; g < TWIN_GROUPS; g++)
      for (int k = 0; k < TWINS; k++) void'(send(SEND_RST, twins[g][k], 0, ACTION_DELETE));
    foreach (live[k]) void'(send(SEND_RST, live[k]));
    drain();
    expect_occupancy();

    // Every pair (i, i ^ mix) takes 2 x SLOTS flows, as in the capacity fill
    // of the full-bucket run
    $display("Fill the table to capacity");
    for (int k = 0; k < CAPACITY; k++) begin
      pair_index[k] = 8'(k / (2 * SLOTS));
      pair_mix[k] = mix;
    end
    make_pairs(CAPACITY);
    for (int k = 0; k < CAPACITY; k++) fill_tags[k] = send(SEND_SYN, pair_out[k], 0, ACTION_INSERT);
    drain(15000);
    filled = 0;
    for (int k = 0; k < CAPACITY; k++) if (result_seen[fill_tags[k]] && result_by_tag[fill_tags[k]].action == ACTION_INSERT) filled++;
    $display("%0d of %0d flows inserted", filled, CAPACITY);
    if (filled != CAPACITY) begin
      fail($sformatf("only %0d of %0d flows were inserted into the emptied table", filled, CAPACITY));
      return;
    end
    expect_register(REG_OCCUPANCY, CAPACITY);

    $display("Every flow of the fill hits");
    for (int k = 0; k < CAPACITY; k++) fill_tags[k] = send(SEND_ACK, pair_out[k], 0, ACTION_HIT);
    drain(15000);
    found = 0;
    for (int k = 0; k < CAPACITY; k++) if (result_seen[fill_tags[k]] && result_by_tag[fill_tags[k]].action == ACTION_HIT) found++;
    if (found != CAPACITY) fail($sformatf("%0d of %0d flows of the fill did not hit", CAPACITY - found, CAPACITY));
    check_counters(1);
  endtask

  task automatic test_hold_churn();
    watchdog_cycles = 40000;
    power_on();
    configure(2048, 0, 0, 0);
    hold_churn();
  endtask

  // ---------------------------------------------------------------------
  // Deletes and inserts at capacity at full rate
  // With the table at 2,048 entries each SYN takes the slot and the pointer
  // that the RST two or four cycles before it freed, at most one insert
  // every four cycles, and lookups must still be taken every two cycles.
  localparam int CHURN_DELETES = 800;

  // Send the queued lookups and check that they are taken every two cycles
  task automatic churn_rate(input string form, input int count);
    longint first_take, start_count;
    int     waited;
    real    mpps;
    start_count = taken_count;
    first_take = -1;
    waited = 0;
    while (taken_count < start_count + count && waited < 8 * count) begin
      @(posedge clk);
      waited++;
      if (first_take < 0 && taken_count > start_count) first_take = last_take_cycle;
    end
    drain();
    if (taken_count != start_count + count) begin
      fail($sformatf("%0d of %0d lookups of the churn (%s) were taken", taken_count - start_count, count, form));
      return;
    end
    mpps = (count - 1) * 1000.0 / ((last_take_cycle - first_take) * period_ns);
    $display("%s: %0d lookups after the first taken in %0d cycles, %0.1f Mpps", form, count - 1,
             last_take_cycle - first_take, mpps);
    $display("FIGURE delete_churn_%s_mpps %0.2f", form, mpps);
    if (mpps < 595.0) fail($sformatf("%0.1f Mpps in the delete churn (%s) with %0d slots, below the specification's 595",
                                     mpps, form, SLOTS));
  endtask

  // Flows of the churn and their fingerprints, 2 x SLOTS for each bucket pair
  logic [295:0] churn_flows [CAPACITY];
  logic [19:0]  churn_prints [CAPACITY];

  // Draw a flow of bucket pair (index, index ^ mix) whose fingerprint none of
  // the given members of the pair has. A shared fingerprint would give its
  // lookups a second key-store candidate, which holds the pipeline for a
  // pair of cycles by itself.
  task automatic draw_distinct(input logic [295:0] first_draw, input logic [7:0] index, input logic [7:0] mix,
                               input int first, input int count, output logic [295:0] tuple);
    logic [19:0] print;
    bit          shared;
    tuple = first_draw;
    forever begin
      print = flow_hash(tuple).fingerprint;
      shared = 0;
      for (int k = first; k < first + count && k < CAPACITY; k++) if (churn_prints[k] == print) shared = 1;
      if (!shared) return;
      make_pair(index, mix);
      tuple = pair_tuple;
    end
  endtask

  // Runs on a configured, empty table with aging off
  task automatic delete_churn();
    logic [7:0]   mix;
    logic [295:0] tuple;
    int           pair, victim, other;

    // Fill every bucket pair (i, i ^ mix) with 2 x SLOTS flows
    $display("Fill the table with %0d flows, %0d in each bucket pair", CAPACITY, 2 * SLOTS);
    mix = 8'(random32());
    for (int k = 0; k < CAPACITY; k++) begin
      pair_index[k] = 8'(k / (2 * SLOTS));
      pair_mix[k] = mix;
    end
    make_pairs(CAPACITY);
    for (int k = 0; k < CAPACITY; k++) begin
      pair = k / (2 * SLOTS);
      draw_distinct(pair_out[k], 8'(pair), mix, pair * 2 * SLOTS, k % (2 * SLOTS), tuple);
      churn_flows[k] = tuple;
      churn_prints[k] = flow_hash(tuple).fingerprint;
      void'(send(SEND_SYN, tuple, 0, ACTION_INSERT));
    end
    drain(15000);
    expect_register(REG_OCCUPANCY, CAPACITY);

    // Delete a flow and insert a new one into its bucket pair, first back to
    // back and then with a hit of another pair after each
    for (int form = 0; form < 2; form++) begin
      if (form == 0) $display("%0d deletes, each followed by an insert into the same bucket pair", CHURN_DELETES);
      else $display("%0d deletes and inserts into the same bucket pair, with a hit after each", CHURN_DELETES);
      for (int round = 0; round < CHURN_DELETES; round++) begin
        victim = (round * 2 * SLOTS + round / (CAPACITY / (2 * SLOTS)) + form) % CAPACITY;
        pair_index[round] = 8'(victim / (2 * SLOTS));
        pair_mix[round] = mix;
      end
      make_pairs(CHURN_DELETES);
      for (int round = 0; round < CHURN_DELETES; round++) begin
        victim = (round * 2 * SLOTS + round / (CAPACITY / (2 * SLOTS)) + form) % CAPACITY;
        other = (victim + CAPACITY / 2) % CAPACITY;
        pair = victim / (2 * SLOTS);
        draw_distinct(pair_out[round], 8'(pair), mix, pair * 2 * SLOTS, 2 * SLOTS, tuple);
        void'(send(SEND_RST, churn_flows[victim], 0, ACTION_DELETE));
        if (form == 1) void'(send(SEND_ACK, churn_flows[other], 0, ACTION_HIT));
        churn_flows[victim] = tuple;
        churn_prints[victim] = flow_hash(tuple).fingerprint;
        void'(send(SEND_SYN, tuple, 0, ACTION_INSERT));
        if (form == 1) void'(send(SEND_ACK, churn_flows[other], 0, ACTION_HIT));
      end
      churn_rate(form == 0 ? "back_to_back" : "with_hits", (form + 1) * 2 * CHURN_DELETES);
      expect_register(REG_OCCUPANCY, CAPACITY);
    end

    $display("Every flow hits");
    for (int k = 0; k < CAPACITY; k++) void'(send(SEND_ACK, churn_flows[k], 0, ACTION_HIT));
    drain(15000);
    check_counters(1);
  endtask

  task automatic test_delete_churn();
    watchdog_cycles = 40000;
    power_on();
    configure(2048, 0, 0, 0);
    delete_churn();
  endtask

  // ---------------------------------------------------------------------
  // Cookie traffic at a fixed threshold, for any SLOTS
  // Above the threshold every SYN gets a cookie and most ACKs return one,
  // so about one entry is added every 4.4 cycles. Entries live 2,000
  // cycles, and the scrubber must reclaim them as fast as they come, so the
  // table never fills and the lookup rate stays at one every two cycles.
  localparam int FIXED_THRESHOLD = 256;
  localparam int FIXED_AGE_TICK = 40;
  localparam int FIXED_AGE_LIMIT = 50;
  localparam int FIXED_WINDOW = 46000;
  localparam int FIXED_SAMPLE = 1000;
  localparam int FIXED_REPORT = 4000;
  localparam int FIXED_FULL = 8000;
  localparam int FIXED_FULL_TICK = 50;
  localparam int FIXED_FULL_LIMIT = 200;

  task automatic test_fixed_threshold(input bit fill);
    logic [7:0]  mix;
    logic [31:0] occupancy, inserts, reclaims;
    longint      window_start, report_start, report_taken, full_start, full_taken;
    int          high_occupancy, report_high, low_occupancy;
    real         mpps, full_mpps;
    watchdog_cycles = 90000;
    power_on();
    configure(2048, 0, 0, 0);
    $display("slots %0d, configured after %0d cycles", SLOTS, cycle);

    $display("Insert one flow into every bank-0 bucket");
    mix = 8'(random32());
    for (int k = 0; k < BUCKETS; k++) begin
      pair_index[k] = 8'(k);
      pair_mix[k] = mix;
    end
    make_pairs(BUCKETS);
    for (int k = 0; k < BUCKETS; k++) void'(send(SEND_SYN, pair_out[k], 0, ACTION_INSERT));
    drain();
    expect_register(REG_OCCUPANCY, BUCKETS);

    set_threshold(FIXED_THRESHOLD);
    axi_write(REG_AGE_TICK, FIXED_AGE_TICK);
    axi_write(REG_AGE_LIMIT, FIXED_AGE_LIMIT);
    axi_write(REG_AGE_TIME, 0);
    wait_cycles(20);

    $display("Cookie traffic for %0d cycles", FIXED_WINDOW);
    @(posedge clk);
    window_start = cycle;
    measure_from = cycle;
    measure_to = cycle + FIXED_WINDOW;
    report_start = cycle;
    report_taken = 0;
    report_high = 0;
    high_occupancy = 0;
    generator = GEN_COOKIES;
    while (cycle < measure_to) begin
      wait_cycles(FIXED_SAMPLE - 20);
      axi_read(REG_OCCUPANCY);
      occupancy = axi_data;
      if (occupancy > high_occupancy) high_occupancy = occupancy;
      if (occupancy > report_high) report_high = occupancy;
      if (cycle - report_start >= FIXED_REPORT) begin
        $display("cycles %0d to %0d: %0.1f Mpps, occupancy up to %0d", report_start - window_start,
                 cycle - window_start, (measure_taken - report_taken) * 1000.0 / ((cycle - report_start) * period_ns),
                 report_high);
        report_start = cycle;
        report_taken = measure_taken;
        report_high = 0;
      end
    end
    mpps = measure_taken * 1000.0 / (FIXED_WINDOW * period_ns);
    $display("lookups taken in the window: %0d in %0d cycles", measure_taken, FIXED_WINDOW);
    $display("FIGURE fixed_threshold_mpps %0.2f", mpps);
    $display("FIGURE fixed_threshold_occupancy %0d", high_occupancy);

    axi_read(REG_INSERTS);
    inserts = axi_data;
    axi_read(REG_RECLAIMS);
    reclaims = axi_data;
    $display("inserts %0d, reclaims %0d, cookies issued %0d, cookies accepted %0d, cookies rejected %0d",
             inserts, reclaims, count_cookies_issued, count_cookies_accepted, count_cookies_rejected);
    if (mpps < 595.0) fail($sformatf("%0.2f Mpps at a fixed threshold with %0d slots, below the specification's 595", mpps, SLOTS));
    if (high_occupancy >= CAPACITY) fail($sformatf("the table filled to %0d entries: the reclaims fell behind the inserts", high_occupancy));
    if (count_cookies_issued == 0 || count_cookies_accepted == 0 || count_cookies_rejected == 0 || reclaims == 0)
      fail("the traffic did not run cookies, accepted and rejected ACKs and reclaims together");
    if (!fill) begin
      generator = GEN_QUEUE;
      drain();
      return;
    end

    // Entries that live 10,000 cycles fill the table, and then each reclaim
    // frees one slot for the next insert. Only the ACK that takes it may wait
    // for its pointer. The walk bound at 2,048 entries, 34,816 cycles, stays
    // below 50 x (1024 - 200).
    $display("The same traffic with the table full");
    axi_write(REG_AGE_TICK, FIXED_FULL_TICK);
    axi_write(REG_AGE_LIMIT, FIXED_FULL_LIMIT);
    for (int polls = 0; polls < 60; polls++) begin
      wait_cycles(500);
      axi_read(REG_OCCUPANCY);
      if (axi_data == CAPACITY) break;
    end
    if (axi_data != CAPACITY) fail($sformatf("the table did not fill: OCCUPANCY reads %0d", axi_data));
    axi_read(REG_RECLAIMS);
    reclaims = axi_data;
    for (int polls = 0; polls < 40 && axi_data == reclaims; polls++) begin
      wait_cycles(500);
      axi_read(REG_RECLAIMS);
    end
    reclaims = axi_data;
    full_start = cycle;
    full_taken = taken_count;
    low_occupancy = CAPACITY;
    while (cycle < full_start + FIXED_FULL) begin
      wait_cycles(200);
      axi_read(REG_OCCUPANCY);
      if (axi_data < low_occupancy) low_occupancy = axi_data;
    end
    axi_read(REG_RECLAIMS);
    full_mpps = (taken_count - full_taken) * 1000.0 / ((cycle - full_start) * period_ns);
    $display("%0d reclaims in %0d cycles, occupancy %0d to 2048: %0.2f Mpps", axi_data - reclaims, cycle - full_start,
             low_occupancy, full_mpps);
    $display("FIGURE fixed_threshold_full_mpps %0.2f", full_mpps);
    if (axi_data == reclaims) fail("no reclaim with the table full");
    if (low_occupancy < CAPACITY - 64) fail($sformatf("the table did not stay full: OCCUPANCY fell to %0d", low_occupancy));
    if (full_mpps < 595.0) fail($sformatf("%0.2f Mpps with the table full and %0d slots, below the specification's 595", full_mpps, SLOTS));
    generator = GEN_QUEUE;
    drain();
  endtask
