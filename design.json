{
  "top": "tours_ddu",
  "files": [
    "rtl/ddu_clock_gate.v",
    "rtl/ddu_clock_mux.v",
    "rtl/ddu_lane.v",
    "rtl/ddu_lane_cov.v",
    "rtl/ddu_lane_ctrl.v",
    "rtl/ddu_lane_input.v",
    "rtl/ddu_lane_outer.v",
    "rtl/ddu_lane_pack.v",
    "rtl/ddu_lane_pipe.v",
    "rtl/ddu_lane_prefetch.v",
    "rtl/ddu_lane_proj.v",
    "rtl/ddu_lane_unpack.v",
    "rtl/ddu_lane_update.v",
    "rtl/ddu_lane_wbuf.v",
    "rtl/ddu_lane_weight.v",
    "rtl/ddu_reset_sync.v",
    "rtl/ddu_solver.v",
    "rtl/ddu_solver_mult.v",
    "rtl/ddu_solver_round.v",
    "rtl/ddu_solver_table.v",
    "rtl/ddu_sram_cov.v",
    "rtl/ddu_sram_weight.v",
    "rtl/ddu_sync.v",
    "rtl/ddu_top_apb.v",
    "rtl/ddu_top_cand.v",
    "rtl/ddu_top_core_if.v",
    "rtl/ddu_top_counter.v",
    "rtl/ddu_top_counters.v",
    "rtl/ddu_top_init.v",
    "rtl/ddu_top_merge.v",
    "rtl/ddu_top_outfifo.v",
    "rtl/ddu_top_rr4.v",
    "rtl/ddu_top_sched.v",
    "rtl/ddu_top_sync3.v",
    "rtl/ddu_top_wbq.v",
    "rtl/ddu_top_wtbus.v",
    "rtl/tours_ddu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "apb_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "out_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tours_ddu_tb",
    "files": [
      "tb/ddu_ref_pkg.sv",
      "tb/ddu_model_pkg.sv",
      "tb/tours_ddu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=gating",
      "+test=init",
      "+test=weights",
      "+test=overflow",
      "+test=singular",
      "+test=apb",
      "+test=reset_single",
      "+test=reset_length",
      "+test=reset_random",
      "+test=reset_cdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ddu_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tours_ddu/config.mk",
    "sdc": [
      "constraints/tours_ddu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Applying SOFM and Its FPGA Implementation on Event Processing of PET Block Detector"
    ]
  }
}
