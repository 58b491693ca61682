{
  "top": "barinas_ltm",
  "files": [
    "build/barinas_ltm_eco/sources/rtl/ltm_pkg.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_clock_gate.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_reset_sync.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_sram.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_grid_in.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_config.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_edge_weight.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_reciprocal.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_row_buffer.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_setup.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_csa_tree.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_write_queue.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_restrict.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_prolong.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_schedule.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_sequencer.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_window.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_lane.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_base_copy.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_pix_in.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_blend.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_curve_pixel.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_curve.sv",
    "build/barinas_ltm_eco/sources/rtl/ltm_gain_out.sv",
    "build/barinas_ltm_eco/sources/rtl/barinas_ltm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "barinas_ltm_tb",
    "files": [
      "tb/barinas_ltm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 9,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=gaps +seed=3",
      "+test=drain +seed=4",
      "+test=slow_grid +seed=5",
      "+test=config +seed=6",
      "+test=swap +seed=7",
      "+test=extremes +seed=8",
      "+test=size_wide +seed=9",
      "+test=size_tall +seed=10",
      "+test=reset +seed=11",
      "+test=stress +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/barinas_ltm_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
