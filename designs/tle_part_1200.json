{
  "top": "tle_part",
  "files": [
    "rtl/tle_pkg.sv",
    "rtl/tle_clock_gate.sv",
    "rtl/tle_key_compare.sv",
    "rtl/tle_part.sv",
    "rtl/tle_part_dispatch.sv",
    "rtl/tle_part_flop_level.sv",
    "rtl/tle_part_flop_tree.sv",
    "rtl/tle_part_lane.sv",
    "rtl/tle_part_last_level.sv",
    "rtl/tle_part_queue.sv",
    "rtl/tle_part_ring.sv",
    "rtl/tle_part_sram_level.sv",
    "rtl/tle_reset_sync.sv",
    "rtl/tle_sram_128x64.sv",
    "rtl/tle_sram_256x64.sv",
    "rtl/tle_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tle_top_tb",
    "files": [
      "models/fakeregfile_64x64.sv",
      "rtl/tle_regfile_64x64.sv",
      "rtl/tle_top.sv",
      "rtl/tle_top_crossbar.sv",
      "rtl/tle_top_egress.sv",
      "rtl/tle_top_ingress.sv",
      "rtl/tle_top_pause.sv",
      "rtl/tle_top_ring.sv",
      "rtl/tle_top_root.sv",
      "tb/tle_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/tree_signed.hex", "tests/cases/tree_signed_b.hex", "tests/cases/lookups_signed.hex"],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +ring_period_ns=1",
      "+test=repeat +ring_period_ns=1",
      "+test=latency +ring_period_ns=1",
      "+test=backpressure +ring_period_ns=1.5",
      "+test=misses +ring_period_ns=1",
      "+test=compare +ring_period_ns=1",
      "+test=signed +ring_period_ns=1",
      "+test=idle_keys +ring_period_ns=1.5",
      "+test=load_busy +ring_period_ns=2",
      "+test=drain +ring_period_ns=2",
      "+test=core_reset +ring_period_ns=1.2",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tle_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/part.mk", "sdc": ["constraints/tle_part.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
