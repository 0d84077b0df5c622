{
  "top": "glassfish_ft",
  "files": [
    "rtl/age_scrubber.v",
    "rtl/axi_slave.v",
    "rtl/backend_table.v",
    "rtl/bit_sync.v",
    "rtl/bitmap_ram.v",
    "rtl/bucket_ram.v",
    "rtl/bucket_store.v",
    "rtl/clock_gate.v",
    "rtl/control_registers.v",
    "rtl/cookie_unit.v",
    "rtl/fingerprint_hash.v",
    "rtl/flow_hash.v",
    "rtl/free_list.v",
    "rtl/key_ram.v",
    "rtl/key_store.v",
    "rtl/lookup_ingress.v",
    "rtl/lookup_stages.v",
    "rtl/mbist_controller.v",
    "rtl/pass_through.v",
    "rtl/prefix_adder.v",
    "rtl/reset_sync.v",
    "rtl/result_egress.v",
    "rtl/siphash_mac.v",
    "rtl/siphash_round.v",
    "rtl/slot_match.v",
    "rtl/slot_patch.v",
    "rtl/table_update.v",
    "rtl/tap_controller.v",
    "rtl/tap_core_sync.v",
    "rtl/glassfish_ft.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.68,
      "target_ns": 1.68
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glassfish_ft_tb",
    "files": [
      "model/glassfish_model.sv",
      "tb/glassfish_ft_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=aging",
      "+test=cookies",
      "+test=full_buckets",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_tap_all",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/glassfish_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
