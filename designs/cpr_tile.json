{
  "top": "cpr_tile",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sincos.sv",
    "rtl/cpr_rotator.sv",
    "rtl/cpr_slicer.sv",
    "rtl/cpr_phase_detector.sv",
    "rtl/cpr_lane_phase.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_tile_sum.sv",
    "rtl/cpr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tile_tb",
    "files": [
      "model/cpr_ref.sv",
      "tb/cpr_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=sparse_valid",
      "+test=phase_step",
      "+test=freq_values",
      "+test=core_reset",
      "+test=reset_pulse",
      "+test=ranges",
      "+test=loose_valids"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.tcl",
    "sdc": [
      "constraints/cpr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
