{
  "top": "stroker",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/fit_register.sv",
    "rtl/context_table.sv",
    "rtl/analysis_multiplier.sv",
    "rtl/analysis_recip_seed.sv",
    "rtl/analysis_recip_start.sv",
    "rtl/analysis_root_seed.sv",
    "rtl/analysis_coefficients.sv",
    "rtl/analysis_normal_seed.sv",
    "rtl/analysis_normal_square.sv",
    "rtl/analysis_normal.sv",
    "rtl/analysis_piece_queue.sv",
    "rtl/analysis_roots.sv",
    "rtl/analysis_segment_buffer.sv",
    "rtl/analysis_direction.sv",
    "rtl/analysis_lerp.sv",
    "rtl/analysis_split.sv",
    "rtl/curve_analysis.sv",
    "rtl/fit_coordinate.sv",
    "rtl/fit_control.sv",
    "rtl/fit_direction.sv",
    "rtl/fit_dispatch.sv",
    "rtl/fit_error.sv",
    "rtl/fit_rsqrt_table.sv",
    "rtl/fit_normal.sv",
    "rtl/fit_return.sv",
    "rtl/fit_recip_table.sv",
    "rtl/fit_sine.sv",
    "rtl/fit_stats.sv",
    "rtl/fit_loop.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/out_link.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/ring_core_side.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_node.sv",
    "rtl/seg_intake.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/subdiv_stack.sv",
    "rtl/stroker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stroker_tb",
    "files": [
      "tb/stroker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arcs",
      "+test=shapes",
      "+test=credit",
      "+test=core_reset",
      "+test=resets",
      "+test=ring",
      "+test=fifos",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stroker_model/stream.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
