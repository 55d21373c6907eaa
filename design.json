{
  "top": "erc_slice",
  "files": [
    "rtl/erc_reset_sync.sv",
    "rtl/erc_sync.sv",
    "rtl/erc_clock_gate.sv",
    "rtl/erc_data_ram.sv",
    "rtl/erc_pair_ram.sv",
    "rtl/erc_apb_bridge.sv",
    "rtl/erc_regfile.sv",
    "rtl/erc_key_hash.sv",
    "rtl/erc_tags.sv",
    "rtl/erc_sketch.sv",
    "rtl/erc_admit.sv",
    "rtl/erc_miss_table.sv",
    "rtl/erc_miss_issue.sv",
    "rtl/erc_data_slice.sv",
    "rtl/erc_resp_queue.sv",
    "rtl/erc_control.sv",
    "rtl/erc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "erc_slice_tb",
    "files": ["tb/erc_ref_model.sv", "tb/erc_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=hazards",
      "+test=fills",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_lengths",
      "+test=registers",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/erc_ref_model.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hit_lookups_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
