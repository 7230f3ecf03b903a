{
  "top": "mdet_tile",
  "files": [
    "rtl/mdet_pkg.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_tile_weights.sv",
    "rtl/mdet_tile_antenna.sv",
    "rtl/mdet_tile_minima.sv",
    "rtl/mdet_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.74074, "target_ns": 0.74074}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "mdet_tb",
    "instance": "dut.g_tile[0].u_tile",
    "files": [
      "rtl/mdet_reset_sync.sv",
      "rtl/mdet_sram_sym.sv",
      "rtl/mdet_sram_chan.sv",
      "rtl/mdet_sram_llr.sv",
      "rtl/mdet_sym_buffer.sv",
      "rtl/mdet_chan_store.sv",
      "rtl/mdet_front_end.sv",
      "rtl/mdet_broadcast.sv",
      "rtl/mdet_sequencer.sv",
      "rtl/mdet_min_tree.sv",
      "rtl/mdet_llr_form.sv",
      "rtl/mdet_llr_buffer.sv",
      "rtl/mdet_regfile.sv",
      "rtl/mdet_top.sv",
      "tb/mdet_tb.sv"
    ],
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/constraints/mdet_tile_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pair", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
