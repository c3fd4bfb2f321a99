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
    "top": "cpr_tb",
    "files": [
      "rtl/cpr_sync.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "rtl/cpr_sram_64x64.sv",
      "rtl/cpr_feed_in.sv",
      "rtl/cpr_delay_line.sv",
      "rtl/cpr_reduce.sv",
      "rtl/cpr_loop_filter.sv",
      "rtl/cpr_nco.sv",
      "rtl/cpr_ffe.sv",
      "rtl/cpr_feed_phase.sv",
      "rtl/cpr_feed_out.sv",
      "rtl/cpr_regs.sv",
      "rtl/cpr_cdc.sv",
      "rtl/cpr_reset_sync.sv",
      "rtl/cpr.sv",
      "model/cpr_ref.sv",
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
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
