// Glassfish-FT connection table

module glassfish_ft #(
    parameter SLOTS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_aclk,
    input  wire         axi_aresetn,
    input  wire         jtag_tck,
    input  wire         jtag_trst_n,

    input  wire         lookup_valid,
    output wire         lookup_ready,
    input  wire [295:0] lookup_tuple,
    input  wire [7:0]   lookup_flags,
    input  wire [1:0]   lookup_mss_class,
    input  wire [31:0]  lookup_ack,
    input  wire [15:0]  lookup_tag,

    output wire         result_valid,
    input  wire         result_ready,
    output wire         result_hit,
    output wire [2:0]   result_action,
    output wire [5:0]   result_backend,
    output wire [31:0]  result_cookie,
    output wire [15:0]  result_tag,

    input  wire [521:0] pass_in,
    output wire [521:0] pass_out,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire         jtag_tms,
    input  wire         jtag_tdi,
    output wire         jtag_tdo,
    output wire         jtag_tdo_en,

    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Scan chains are stitched by the flow
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    wire core_reset;
    wire axi_reset;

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

    // ------------------------------------------------------------------
    // Registers, AXI and test access
    // ------------------------------------------------------------------

    wire         request_toggle;
    wire         request_write;
    wire [11:0]  request_address;
    wire [31:0]  request_data;
    wire         response_toggle;
    wire [31:0]  response_data;
    wire         response_error;

    wire         enable;
    wire [11:0]  threshold;
    wire [9:0]   age_limit;
    wire [127:0] secret;
    wire [15:0]  cookie_time;
    wire [9:0]   age_time;
    wire         backend_write;
    wire [6:0]   backend_write_index;
    wire [5:0]   backend_write_data;
    wire [6:0]   backend_read_index;
    wire [5:0]   backend_read_data;

    wire         count_lookup;
    wire         count_hit;
    wire         count_insert;
    wire         count_cookie_issued;
    wire         count_cookie_accepted;
    wire         count_cookie_rejected;
    wire         count_delete;
    wire         count_reclaim;
    wire         count_relocation;
    wire         count_miss;
    wire [11:0]  occupancy;
    wire         clear_running;
    wire         bist_running;
    wire         lookup_enabled;
    wire [12:0]  bist_result;

    wire         bist_start_toggle;
    wire         bist_start;
    wire         bist_stop;
    wire         drain_request;
    wire         drained;
    wire         bist_active;
    wire         bist_finished;
    wire         bist_bucket_enable;
    wire         bist_key_enable;
    wire         bist_bitmap_enable;
    wire         bist_write;
    wire [10:0]  bist_address;
    wire [255:0] bist_write_data;

    wire [255:0] bank_data_0;
    wire [255:0] bank_data_1;
    wire [311:0] key_data;
    wire [63:0]  bitmap_data;

    axi_slave u_axi_slave (
        .clk             (axi_aclk),
        .axi_reset       (axi_reset),
        .core_in_reset   (core_reset),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .response_toggle (response_toggle),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    control_registers u_control_registers (
        .clk                   (clk),
        .core_reset            (core_reset),
        .axi_in_reset          (axi_reset),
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
        .count_lookup          (count_lookup),
        .count_hit             (count_hit),
        .count_insert          (count_insert),
        .count_cookie_issued   (count_cookie_issued),
        .count_cookie_accepted (count_cookie_accepted),
        .count_cookie_rejected (count_cookie_rejected),
        .count_delete          (count_delete),
        .count_reclaim         (count_reclaim),
        .count_relocation      (count_relocation),
        .count_miss            (count_miss),
        .occupancy             (occupancy),
        .clear_running         (clear_running),
        .bist_running          (bist_running),
        .lookup_enabled        (lookup_enabled),
        .bist_result           (bist_result)
    );

    tap_controller u_tap_controller (
        .jtag_tck          (jtag_tck),
        .jtag_trst_n       (jtag_trst_n),
        .jtag_tms          (jtag_tms),
        .jtag_tdi          (jtag_tdi),
        .jtag_tdo          (jtag_tdo),
        .jtag_tdo_en       (jtag_tdo_en),
        .bist_start_toggle (bist_start_toggle),
        .bist_result       (bist_result)
    );

    tap_core_sync u_tap_core_sync (
        .clk               (clk),
        .core_reset        (core_reset),
        .jtag_trst_n       (jtag_trst_n),
        .bist_start_toggle (bist_start_toggle),
        .clear_running     (clear_running),
        .start             (bist_start),
        .stop              (bist_stop)
    );

    mbist_controller u_mbist_controller (
        .clk                (clk),
        .core_reset         (core_reset),
        .start              (bist_start),
        .stop               (bist_stop),
        .drain_request      (drain_request),
        .drained            (drained),
        .bist_active        (bist_active),
        .finished           (bist_finished),
        .bist_running       (bist_running),
        .bist_result        (bist_result),
        .bist_bucket_enable (bist_bucket_enable),
        .bist_key_enable    (bist_key_enable),
        .bist_bitmap_enable (bist_bitmap_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data),
        .bucket0_read_data  (bank_data_0),
        .bucket1_read_data  (bank_data_1),
        .key_read_data      (key_data),
        .bitmap_read_data   (bitmap_data)
    );

    // ------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------

    wire         odd;
    wire         advance;
    wire         advance_even;
    wire         key_hold;
    wire         decision_hold;
    wire         lookup_clk;
    wire         accept_enable;
    wire         result_taken;

    wire         ingress_valid;
    wire         ingress_first;
    wire [295:0] ingress_tuple;
    wire [7:0]   ingress_flags;
    wire [1:0]   ingress_mss;
    wire [31:0]  ingress_ack;
    wire [15:0]  ingress_tag;
    wire [15:0]  ingress_time;

    wire [7:0]   hash_index;
    wire [7:0]   hash_alt_index;
    wire [19:0]  hash_fingerprint;
    wire [6:0]   hash_backend_index;
    wire [6:0]   backend_index;
    wire [5:0]   table_backend;

    wire [31:0]  cookie;
    wire         cookie_ok;
    wire [5:0]   cookie_backend;

    wire         read_request;
    wire         lookups_busy;
    wire         c_valid;
    wire [7:0]   c_index;
    wire [7:0]   c_alt_index;
    wire [19:0]  c_fingerprint;
    wire         d_valid;
    wire [7:0]   d_index;
    wire [7:0]   d_alt_index;
    wire [19:0]  d_fingerprint;
    wire [295:0] d_tuple;
    wire         e_valid;
    wire [295:0] e_tuple;
    wire [1:0]   e_class;
    wire [15:0]  e_tag;
    wire [7:0]   e_index;
    wire [7:0]   e_alt_index;
    wire [19:0]  e_fingerprint;
    wire [5:0]   e_table_backend;

    assign accept_enable = enable & ~clear_running & ~drain_request;
    assign lookup_enabled = accept_enable;

    lookup_ingress u_lookup_ingress (
        .clk              (clk),
        .core_reset       (core_reset),
        .lookup_valid     (lookup_valid),
        .lookup_ready     (lookup_ready),
        .lookup_tuple     (lookup_tuple),
        .lookup_flags     (lookup_flags),
        .lookup_mss_class (lookup_mss_class),
        .lookup_ack       (lookup_ack),
        .lookup_tag       (lookup_tag),
        .cookie_time      (cookie_time),
        .accept_enable    (accept_enable),
        .result_taken     (result_taken),
        .key_hold         (key_hold),
        .decision_hold    (decision_hold),
        .odd              (odd),
        .advance          (advance),
        .advance_even     (advance_even),
        .ingress_valid    (ingress_valid),
        .ingress_first    (ingress_first),
        .ingress_tuple    (ingress_tuple),
        .ingress_flags    (ingress_flags),
        .ingress_mss      (ingress_mss),
        .ingress_ack      (ingress_ack),
        .ingress_tag      (ingress_tag),
        .ingress_time     (ingress_time),
        .count_lookup     (count_lookup)
    );

    // The hash and the cookie path have no stall of their own, so their
    // clock stops whenever the lookup pipeline holds.
    clock_gate u_lookup_clock_gate (
        .clk         (clk),
        .enable      (advance | core_reset),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    flow_hash u_flow_hash (
        .clk               (lookup_clk),
        .in_valid          (ingress_first),
        .in_tuple          (ingress_tuple),
        .out_valid         (),
        .out_index         (hash_index),
        .out_alt_index     (hash_alt_index),
        .out_fingerprint   (hash_fingerprint),
        .out_backend_index (hash_backend_index)
    );

    cookie_unit u_cookie_unit (
        .clk                (lookup_clk),
        .core_reset         (core_reset),
        .in_valid           (ingress_first),
        .in_tuple           (ingress_tuple),
        .in_flags           (ingress_flags),
        .in_ack             (ingress_ack),
        .in_mss             (ingress_mss),
        .in_time            (ingress_time),
        .secret             (secret),
        .in_table_backend   (table_backend),
        .out_valid          (),
        .out_cookie         (cookie),
        .out_cookie_ok      (cookie_ok),
        .out_cookie_backend (cookie_backend)
    );

    backend_table u_backend_table (
        .clk          (clk),
        .core_reset   (core_reset),
        .test_enable  (scan_en),
        .write        (backend_write),
        .write_index  (backend_write_index),
        .write_data   (backend_write_data),
        .lookup_index (backend_index),
        .lookup_data  (table_backend),
        .read_index   (backend_read_index),
        .read_data    (backend_read_data)
    );

    lookup_stages u_lookup_stages (
        .clk                (clk),
        .core_reset         (core_reset),
        .odd                (odd),
        .advance            (advance),
        .advance_even       (advance_even),
        .ingress_valid      (ingress_valid),
        .ingress_first      (ingress_first),
        .ingress_tuple      (ingress_tuple),
        .ingress_flags      (ingress_flags),
        .ingress_tag        (ingress_tag),
        .hash_index         (hash_index),
        .hash_alt_index     (hash_alt_index),
        .hash_fingerprint   (hash_fingerprint),
        .hash_backend_index (hash_backend_index),
        .table_backend      (table_backend),
        .read_request       (read_request),
        .backend_index      (backend_index),
        .c_valid            (c_valid),
        .c_index            (c_index),
        .c_alt_index        (c_alt_index),
        .c_fingerprint      (c_fingerprint),
        .d_valid            (d_valid),
        .d_index            (d_index),
        .d_alt_index        (d_alt_index),
        .d_fingerprint      (d_fingerprint),
        .d_tuple            (d_tuple),
        .e_valid            (e_valid),
        .e_tuple            (e_tuple),
        .e_class            (e_class),
        .e_tag              (e_tag),
        .e_index            (e_index),
        .e_alt_index        (e_alt_index),
        .e_fingerprint      (e_fingerprint),
        .e_table_backend    (e_table_backend),
        .busy               (lookups_busy)
    );

    // ------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------

    wire [1:0]           update_enable;
    wire [1:0]           update_write;
    wire [7:0]           update_address_0;
    wire [7:0]           update_address_1;
    wire [255:0]         write_data_0;
    wire [255:0]         write_data_1;
    wire                 clear_active;
    wire [7:0]           clear_address;
    wire                 lookup_data_valid;
    wire [48:0]          queued_0;
    wire [48:0]          queued_1;
    wire [48:0]          broadcast_0;
    wire [48:0]          broadcast_1;
    wire [1:0]           broadcast_here;

    wire [2*SLOTS-1:0]   candidate_mask;
    wire [22*SLOTS-1:0]  candidate_pointers;
    wire [255:0]         view_0;
    wire [255:0]         view_1;
    wire [6*SLOTS-1:0]   view_flags_0;
    wire [6*SLOTS-1:0]   view_flags_1;
    wire [2*SLOTS-1:0]   view_fingerprint_match;

    wire [2*SLOTS-1:0]   key_mask;
    wire [10:0]          key_pointer;
    wire [5:0]           key_backend;
    wire [9:0]           key_time;
    wire                 sequencer_busy;
    wire                 write_capture;
    wire                 write_commit;
    wire                 write_all;
    wire [10:0]          write_pointer;
    wire [295:0]         write_tuple;
    wire [5:0]           write_backend;
    wire [9:0]           write_time;
    wire                 scrub_key_request;
    wire [10:0]          scrub_key_pointer;
    wire                 scrub_key_grant;
    wire                 scrub_key_valid;
    wire [9:0]           scrub_key_time;

    wire                 free_available_next;
    wire [10:0]          free_head;
    wire                 free_pop;
    wire                 free_handover;
    wire [10:0]          free_handover_pointer;
    wire                 free_handover_room;
    wire                 free_spare;
    wire [1:0]           release_valid;
    wire [10:0]          release_pointer_0;
    wire [10:0]          release_pointer_1;
    wire                 free_clear;
    wire                 free_clear_busy;
    wire                 free_idle;

    wire                 scrub_enable;
    wire                 scrub_bank_request;
    wire                 scrub_bank_select;
    wire [7:0]           scrub_bank_bucket;
    wire                 scrub_bank_grant;
    wire                 scrub_offer_valid;
    wire                 scrub_offer_bank;
    wire [7:0]           scrub_offer_bucket;
    wire [2:0]           scrub_offer_slot;
    wire [10:0]          scrub_offer_pointer;
    wire [255:0]         scrub_offer_word;
    wire                 scrub_offer_taken;
    wire                 scrub_idle;
    wire                 renew_valid;
    wire [10:0]          renew_pointer;

    wire                 decision_write;
    wire                 decision_hit;
    wire [2:0]           decision_action;
    wire [5:0]           decision_backend;
    wire [31:0]          decision_cookie;
    wire [15:0]          decision_tag;
    wire                 table_idle;

    bucket_store u_bucket_store (
        .clk               (clk),
        .core_reset        (core_reset),
        .odd               (odd),
        .lookup_read       (read_request),
        .lookup_index      (hash_index),
        .lookup_alt_index  (hash_alt_index),
        .update_enable     (update_enable),
        .update_write      (update_write),
        .update_address_0  (update_address_0),
        .update_address_1  (update_address_1),
        .write_data_0      (write_data_0),
        .write_data_1      (write_data_1),
        .clear             (clear_active),
        .clear_address     (clear_address),
        .bist_active       (bist_active),
        .bist_enable       (bist_bucket_enable),
        .bist_write        (bist_write),
        .bist_address      (bist_address[7:0]),
        .bist_write_data   (bist_write_data),
        .read_data_0       (bank_data_0),
        .read_data_1       (bank_data_1),
        .lookup_data_valid (lookup_data_valid)
    );

    slot_match #(.SLOTS(SLOTS)) u_slot_match (
        .clk                (clk),
        .advance_even       (advance_even),
        .capture            (lookup_data_valid),
        .read_data_0        (bank_data_0),
        .read_data_1        (bank_data_1),
        .c_index            (c_index),
        .c_alt_index        (c_alt_index),
        .c_fingerprint      (c_fingerprint),
        .d_index            (d_index),
        .d_alt_index        (d_alt_index),
        .d_fingerprint      (d_fingerprint),
        .e_index            (e_index),
        .e_alt_index        (e_alt_index),
        .e_fingerprint      (e_fingerprint),
        .queued_0           (queued_0),
        .queued_1           (queued_1),
        .broadcast_0        (broadcast_0),
        .broadcast_1        (broadcast_1),
        .broadcast_here     (broadcast_here),
        .candidate_mask     (candidate_mask),
        .candidate_pointers (candidate_pointers),
        .view_0             (view_0),
        .view_1             (view_1),
        .view_flags_0       (view_flags_0),
        .view_flags_1       (view_flags_1),
        .view_fingerprint_match (view_fingerprint_match)
    );

    key_store #(.SLOTS(SLOTS)) u_key_store (
        .clk                (clk),
        .core_reset         (core_reset),
        .advance_even       (advance_even),
        .candidate_mask     (candidate_mask & {2*SLOTS{c_valid}}),
        .candidate_pointers (candidate_pointers),
        .tuple              (d_tuple),
        .result_mask        (key_mask),
        .result_pointer     (key_pointer),
        .result_backend     (key_backend),
        .result_time        (key_time),
        .key_hold           (key_hold),
        .sequencer_busy     (sequencer_busy),
        .write_capture      (write_capture),
        .write_commit       (write_commit),
        .write_all          (write_all),
        .write_pointer      (write_pointer),
        .write_tuple        (write_tuple),
        .write_backend      (write_backend),
        .write_time         (write_time),
        .scrub_request      (scrub_key_request),
        .scrub_pointer      (scrub_key_pointer),
        .scrub_grant        (scrub_key_grant),
        .scrub_valid        (scrub_key_valid),
        .scrub_time         (scrub_key_time),
        .bist_active        (bist_active),
        .bist_enable        (bist_key_enable),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_write_data    (bist_write_data[38:0]),
        .read_data          (key_data)
    );

    free_list u_free_list (
        .clk               (clk),
        .core_reset        (core_reset),
        .clear             (free_clear),
        .clear_busy        (free_clear_busy),
        .available_next    (free_available_next),
        .head              (free_head),
        .pop               (free_pop),
        .release_valid     (release_valid),
        .release_pointer_0 (release_pointer_0),
        .release_pointer_1 (release_pointer_1),
        .handover_valid    (free_handover),
        .handover_pointer  (free_handover_pointer),
        .handover_room     (free_handover_room),
        .spare             (free_spare),
        .idle              (free_idle),
        .bist_active       (bist_active),
        .bist_enable       (bist_bitmap_enable),
        .bist_write        (bist_write),
        .bist_address      (bist_address[5:0]),
        .bist_write_data   (bist_write_data[63:0]),
        .read_data         (bitmap_data)
    );

    assign scrub_enable = (age_limit != 10'd0) & ~drain_request & ~clear_running;

    age_scrubber #(.SLOTS(SLOTS)) u_age_scrubber (
        .clk           (clk),
        .core_reset    (core_reset),
        .odd           (odd),
        .enable        (scrub_enable),
        .age_limit     (age_limit),
        .age_time      (age_time),
        .bank_request  (scrub_bank_request),
        .bank_select   (scrub_bank_select),
        .bank_bucket   (scrub_bank_bucket),
        .bank_grant    (scrub_bank_grant),
        .read_data_0   (bank_data_0),
        .read_data_1   (bank_data_1),
        .queued_0      (queued_0),
        .queued_1      (queued_1),
        .broadcast_0   (broadcast_0),
        .broadcast_1   (broadcast_1),
        .key_request   (scrub_key_request),
        .key_pointer   (scrub_key_pointer),
        .key_grant     (scrub_key_grant),
        .key_valid     (scrub_key_valid),
        .key_time      (scrub_key_time),
        .renew_valid   (renew_valid),
        .renew_pointer (renew_pointer),
        .offer_valid   (scrub_offer_valid),
        .offer_bank    (scrub_offer_bank),
        .offer_bucket  (scrub_offer_bucket),
        .offer_slot    (scrub_offer_slot),
        .offer_pointer (scrub_offer_pointer),
        .offer_word    (scrub_offer_word),
        .offer_taken   (scrub_offer_taken),
        .idle          (scrub_idle)
    );

    table_update #(.SLOTS(SLOTS)) u_table_update (
        .clk                   (clk),
        .core_reset            (core_reset),
        .odd                   (odd),
        .advance               (advance),
        .advance_even          (advance_even),
        .c_valid               (c_valid),
        .d_valid               (d_valid),
        .d_index               (d_index),
        .d_alt_index           (d_alt_index),
        .e_valid               (e_valid),
        .e_tuple               (e_tuple),
        .e_class               (e_class),
        .e_tag                 (e_tag),
        .e_index               (e_index),
        .e_alt_index           (e_alt_index),
        .e_fingerprint         (e_fingerprint),
        .e_table_backend       (e_table_backend),
        .view_0                (view_0),
        .view_1                (view_1),
        .view_flags_0          (view_flags_0),
        .view_flags_1          (view_flags_1),
        .view_fingerprint_match (view_fingerprint_match),
        .key_mask              (key_mask),
        .key_pointer           (key_pointer),
        .key_backend           (key_backend),
        .key_time              (key_time),
        .cookie                (cookie),
        .cookie_ok             (cookie_ok),
        .cookie_backend        (cookie_backend),
        .threshold             (threshold),
        .age_limit             (age_limit),
        .age_time              (age_time),
        .decision_hold         (decision_hold),
        .write_capture         (write_capture),
        .write_commit          (write_commit),
        .write_all             (write_all),
        .write_pointer         (write_pointer),
        .write_tuple           (write_tuple),
        .write_backend         (write_backend),
        .write_time            (write_time),
        .free_available_next   (free_available_next),
        .free_head             (free_head),
        .free_pop              (free_pop),
        .free_handover         (free_handover),
        .free_handover_pointer (free_handover_pointer),
        .free_handover_room    (free_handover_room),
        .free_spare            (free_spare),
        .release_valid         (release_valid),
        .release_pointer_0     (release_pointer_0),
        .release_pointer_1     (release_pointer_1),
        .update_enable         (update_enable),
        .update_write          (update_write),
        .update_address_0      (update_address_0),
        .update_address_1      (update_address_1),
        .write_data_0          (write_data_0),
        .write_data_1          (write_data_1),
        .read_data_1           (bank_data_1),
        .queued_0              (queued_0),
        .queued_1              (queued_1),
        .broadcast_0           (broadcast_0),
        .broadcast_1           (broadcast_1),
        .broadcast_here        (broadcast_here),
        .scrub_bank_request    (scrub_bank_request),
        .scrub_bank_select     (scrub_bank_select),
        .scrub_bank_bucket     (scrub_bank_bucket),
        .scrub_bank_grant      (scrub_bank_grant),
        .scrub_offer_valid     (scrub_offer_valid),
        .scrub_offer_bank      (scrub_offer_bank),
        .scrub_offer_bucket    (scrub_offer_bucket),
        .scrub_offer_slot      (scrub_offer_slot),
        .scrub_offer_pointer   (scrub_offer_pointer),
        .scrub_offer_word      (scrub_offer_word),
        .scrub_offer_taken     (scrub_offer_taken),
        .renew_valid           (renew_valid),
        .renew_pointer         (renew_pointer),
        .result_write          (decision_write),
        .result_hit            (decision_hit),
        .result_action         (decision_action),
        .result_backend        (decision_backend),
        .result_cookie         (decision_cookie),
        .result_tag            (decision_tag),
        .count_hit             (count_hit),
        .count_insert          (count_insert),
        .count_cookie_issued   (count_cookie_issued),
        .count_cookie_accepted (count_cookie_accepted),
        .count_cookie_rejected (count_cookie_rejected),
        .count_delete          (count_delete),
        .count_reclaim         (count_reclaim),
        .count_relocation      (count_relocation),
        .count_miss            (count_miss),
        .occupancy             (occupancy),
        .clear_request         (bist_finished),
        .lookups_busy          (lookups_busy),
        .clear_active          (clear_active),
        .clear_address         (clear_address),
        .free_clear            (free_clear),
        .free_clear_busy       (free_clear_busy),
        .clear_running         (clear_running),
        .idle                  (table_idle)
    );

    result_egress u_result_egress (
        .clk            (clk),
        .core_reset     (core_reset),
        .write          (decision_write),
        .write_hit      (decision_hit),
        .write_action   (decision_action),
        .write_backend  (decision_backend),
        .write_cookie   (decision_cookie),
        .write_tag      (decision_tag),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .result_hit     (result_hit),
        .result_action  (result_action),
        .result_backend (result_backend),
        .result_cookie  (result_cookie),
        .result_tag     (result_tag),
        .taken          (result_taken)
    );

    // Nothing in flight before BIST takes the macros
    assign drained = drain_request & ~lookups_busy & table_idle & scrub_idle & free_idle & ~sequencer_busy;

    // ------------------------------------------------------------------
    // Pass-through bus
    // ------------------------------------------------------------------

    pass_through u_pass_through (
        .clk      (clk),
        .pass_in  (pass_in),
        .pass_out (pass_out)
    );

endmodule
