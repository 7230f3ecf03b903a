{
  "top": "mdet_top",
  "files": [
    "rtl/mdet_pkg.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_sram_sym.sv",
    "rtl/mdet_sram_chan.sv",
    "rtl/mdet_sram_llr.sv",
    "rtl/mdet_tile_weights.sv",
    "rtl/mdet_tile_antenna.sv",
    "rtl/mdet_tile_minima.sv",
    "rtl/mdet_tile.sv",
    "rtl/mdet_sym_buffer.sv",
    "rtl/mdet_chan_store.sv",
    "rtl/mdet_front_end.sv",
    "rtl/mdet_broadcast.sv",
    "rtl/mdet_sequencer.sv",
    "rtl/mdet_min_tree.sv",
    "rtl/mdet_llr_form.sv",
    "rtl/mdet_llr_buffer.sv",
    "rtl/mdet_regfile.sv",
    "rtl/mdet_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.74074, "target_ns": 0.74074},
    {"port": "clk_cfg", "period_ns": 1.48148, "target_ns": 1.48148}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "mdet_tb",
    "files": ["tb/mdet_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=orders",
      "+test=blocks",
      "+test=frames",
      "+test=underrun",
      "+test=backpressure",
      "+test=registers",
      "+test=channel"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdet_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "mdet_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/constraints/mdet_top_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pair", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
