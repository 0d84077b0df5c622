Units and their connections
===========================

Each unit is one module in ``rtl/``. Cycle numbers count from the cycle in which a lookup sits in the ingress register (cycle 0), and "in cycle n" means "held in a register in cycle n". Signals named ``core_reset`` are synchronous, active high, and come from the core reset synchronizer. ``axi_reset`` is the same for the AXI domain.

Hash and cookie path
--------------------

``flow_hash`` (``clk``, ``in_valid``, ``in_tuple[295:0]`` in cycle 0; ``out_valid``, ``out_index[7:0]``, ``out_alt_index[7:0]``, ``out_fingerprint[19:0]``, ``out_backend_index[6:0]`` in cycle 2). It has no stall input, so the ingress must not change its register while a lookup is in flight through it any faster than one lookup per two cycles.

``fingerprint_hash`` (combinational: ``fingerprint[19:0]`` in, ``hash[7:0]`` out). ``g`` of the interface. Used by ``flow_hash`` and by relocation.

``siphash_mac`` (``clk``, ``core_reset``; ``in_valid``, ``in_k0[63:0]``, ``in_k1[63:0]``, ``in_tuple[295:0]`` in cycle 1; ``in_tail[15:0]`` = ``{time[4:0], mss[1:0], backend[5:0]}`` packed as message bytes 37 and 38, in cycle 5; ``out_valid``, ``out_mac[18:0]`` in cycle 9). At most one message every two cycles, fixed latency, no stall.

``cookie_unit`` (``clk``, ``core_reset``; ``in_valid``, ``in_tuple[295:0]``, ``in_flags[7:0]``, ``in_ack[31:0]``, ``in_mss[1:0]``, ``in_time[15:0]`` (``T`` sampled with the lookup) in cycle 0; ``secret[127:0]`` static; ``in_table_backend[5:0]`` (``BACKEND[b]``) in cycle 4; ``out_valid``, ``out_cookie[31:0]`` (the new cookie for a SYN, built from ``T``), ``out_cookie_ok`` (ACK class only: the cookie in ``lookup_ack - 1`` is valid), ``out_cookie_backend[5:0]`` (the backend field of ``lookup_ack - 1``) in cycle 9). It contains ``siphash_mac`` and selects the time, key and message for a SYN or an ACK.

Table path
----------

``lookup_ingress`` takes lookups on the even phase and holds the request in cycle 0. ``backend_table`` is read at ``out_backend_index`` in cycle 3 and gives ``BACKEND[b]`` in cycle 4. ``bucket_store`` reads both banks in even cycles and serves ``table_update`` in odd cycles. ``age_scrubber`` walks the buckets and reads insert times in spare slots of the banks and the key store, and passes a bucket with expired entries to its offer stage, which offers them to ``table_update`` one at a time with their bank and bucket (``offer_bank``, ``offer_bucket``) while the walk goes on. ``slot_match`` compares fingerprints in cycle 5. ``key_store`` reads and compares in cycle 7. The decision stage in ``table_update`` decides in cycle 10, and ``result_egress`` offers the result by cycle 12.

Control path
------------

``control_registers`` (core domain) holds the registers of the interface, the cookie time counter ``T`` and the age counter, and the counters. Its core-side ports:

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``enable``
     - out
     - ``CONTROL.ENABLE``
   * - ``threshold[11:0]``, ``age_limit[9:0]``, ``secret[127:0]``
     - out
     - Configuration
   * - ``cookie_time[15:0]``, ``age_time[9:0]``
     - out
     - The running counters ``T`` and age
   * - ``backend_write``, ``backend_write_index[6:0]``, ``backend_write_data[5:0]``
     - out
     - One-cycle write strobe to ``backend_table``
   * - ``backend_read_index[6:0]``, ``backend_read_data[5:0]``
     - out, in
     - Register read-back port of ``backend_table`` (data one cycle after the index)
   * - ``count_lookup``, ``count_hit``, ``count_insert``, ``count_cookie_issued``, ``count_cookie_accepted``, ``count_cookie_rejected``, ``count_delete``, ``count_reclaim``, ``count_relocation``, ``count_miss``
     - in
     - One-cycle increment strobes
   * - ``occupancy[11:0]``, ``clear_running``, ``bist_running``, ``lookup_enabled``
     - in
     - Status
   * - ``bist_result[12:0]``
     - in
     - ``{fail[10:0], pass, done}``

``axi_slave`` (AXI domain) and ``control_registers`` exchange each access by a toggle handshake. The AXI side flips ``request_toggle`` with ``request_write``, ``request_address[11:0]`` and ``request_data[31:0]`` stable, and the core side flips ``response_toggle`` with ``response_data[31:0]`` and ``response_error`` stable. Both clocks are one synchronous pair, so the handshake signals are timed as ordinary paths. A side in reset loads the other side's toggle. ``axi_slave`` also gets ``core_in_reset`` (from the core reset synchronizer's last flop, timed as a synchronous path) to hold its ready outputs low and to end a cut-off access with SLVERR. An access already sent gets SLVERR from the core in reset. An access of which the core reset finds any part held in ``axi_slave`` (a write address, write data or a read address) is answered there with SLVERR once complete and never reaches the core.

``tap_controller`` (TCK domain) sends ``bist_start_toggle`` to the core through a two-stage synchronizer, and samples ``bist_result[12:0]`` from the core through two-stage synchronizers on each bit. The bits cross independently, so an edge near a rise or fall of done can take a mix of two results. No bit changes while done is high, so Capture-DR sets done and pass only from a sample with done high on the TCK edges before and after it, and otherwise captures them as 0.

``mbist_controller`` (core domain) owns every macro port while ``bist_active`` is high. Its ports toward the core: ``start`` (one-cycle pulse, from the synchronized TAP toggle), ``drain_request`` (high from a start until BIST ends: the core stops taking lookups and finishes every update), ``drained`` (in: nothing is in flight), ``bist_active``, ``finished`` (one-cycle pulse when BIST ends or is stopped: the core then runs the table clear), ``bist_running`` and ``bist_result[12:0]``.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Wraps
     - Ports
   * - ``bucket_ram``
     - ``fakeram7_256x256``
     - ``clk``; functional ``enable``, ``write``, ``address[7:0]``, ``write_data[255:0]``; BIST ``bist_active``, ``bist_enable``, ``bist_write``, ``bist_address[7:0]``, ``bist_write_data[255:0]``; ``read_data[255:0]`` one cycle after a read
   * - ``key_ram``
     - ``fakeram7_2048x39``
     - As ``bucket_ram`` with 11 address bits and 39 data bits
   * - ``bitmap_ram``
     - ``fakeregfile_64x64``
     - ``clk``; functional read ``read_enable``, ``read_address[5:0]``, ``read_data[63:0]`` one cycle later; functional write ``write_enable``, ``write_address[5:0]``, ``write_data[63:0]`` (whole word, mask tied); the same BIST ports with one 6-bit address for both
   * - ``clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - ``clk``, ``enable``, ``test_enable`` (``scan_en``), ``gated_clk``
   * - ``reset_sync``
     - 
     - ``clk``, ``async_reset_n``; ``reset`` (synchronous, active high) from two plain flip-flops after a two-stage synchronizer with asynchronous clear, so that every user sees the assertion on the same edge
   * - ``bit_sync``
     - 
     - ``clk``, ``data_in``, ``data_out``: two-stage synchronizer
