{
  "top": "cpr",
  "files": [
    "build/eco/src/rtl/cpr_pkg.sv",
    "build/eco/src/rtl/cpr_sync.sv",
    "build/eco/src/rtl/cpr_clock_gate.sv",
    "build/eco/src/rtl/cpr_sincos.sv",
    "build/eco/src/rtl/cpr_rotator.sv",
    "build/eco/src/rtl/cpr_slicer.sv",
    "build/eco/src/rtl/cpr_phase_detector.sv",
    "build/eco/src/rtl/cpr_lane_phase.sv",
    "build/eco/src/rtl/cpr_lane.sv",
    "build/eco/src/rtl/cpr_tile_sum.sv",
    "build/eco/src/rtl/cpr_tile.sv",
    "build/eco/src/rtl/cpr_sram_64x64.sv",
    "build/eco/src/rtl/cpr_feed_in.sv",
    "build/eco/src/rtl/cpr_delay_line.sv",
    "build/eco/src/rtl/cpr_reduce.sv",
    "build/eco/src/rtl/cpr_loop_filter.sv",
    "build/eco/src/rtl/cpr_nco.sv",
    "build/eco/src/rtl/cpr_ffe.sv",
    "build/eco/src/rtl/cpr_feed_phase.sv",
    "build/eco/src/rtl/cpr_feed_out.sv",
    "build/eco/src/rtl/cpr_regs.sv",
    "build/eco/src/rtl/cpr_cdc.sv",
    "build/eco/src/rtl/cpr_reset_sync.sv",
    "build/eco/src/rtl/cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "model/cpr_ref.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase_step",
      "+test=freq_offset",
      "+test=gaps",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=status",
      "+test=collisions",
      "+test=ranges",
      "+test=reset_pulse",
      "+test=stopped_copy",
      "+test=sparse_valid"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/cpr_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/cpr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
