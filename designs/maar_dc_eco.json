{
  "top": "maar_dc",
  "files": [
    "build/eco/src/rtl/dc_pkg.sv",
    "build/eco/src/rtl/dc_aperture.sv",
    "build/eco/src/rtl/dc_aperture_regs.sv",
    "build/eco/src/rtl/dc_clock_gate.sv",
    "build/eco/src/rtl/dc_clock_mux.sv",
    "build/eco/src/rtl/dc_combiner.sv",
    "build/eco/src/rtl/dc_delay_tracker.sv",
    "build/eco/src/rtl/dc_elastic_buffer.sv",
    "build/eco/src/rtl/dc_farrow.sv",
    "build/eco/src/rtl/dc_framer_link.sv",
    "build/eco/src/rtl/dc_gardner.sv",
    "build/eco/src/rtl/dc_loop_filter.sv",
    "build/eco/src/rtl/dc_mbist_collar.sv",
    "build/eco/src/rtl/dc_mbist_controller.sv",
    "build/eco/src/rtl/dc_nco.sv",
    "build/eco/src/rtl/dc_pair_sum.sv",
    "build/eco/src/rtl/dc_pam4_slicer.sv",
    "build/eco/src/rtl/dc_power_estimator.sv",
    "build/eco/src/rtl/dc_reset_sync.sv",
    "build/eco/src/rtl/dc_ring_controller.sv",
    "build/eco/src/rtl/dc_ring_node.sv",
    "build/eco/src/rtl/dc_sample_window.sv",
    "build/eco/src/rtl/dc_sram_2p512x16.sv",
    "build/eco/src/rtl/dc_sync.sv",
    "build/eco/src/rtl/dc_test_access.sv",
    "build/eco/src/rtl/dc_top_regs.sv",
    "build/eco/src/rtl/dc_weighting.sv",
    "build/eco/src/rtl/maar_dc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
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
    "top": "maar_dc_tb",
    "files": [
      "build/eco/src/model/dc_model.sv",
      "build/eco/src/tb/dc_tb_pkg.sv",
      "build/eco/src/tb/maar_dc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=track_steps",
      "+test=slow_tx",
      "+test=fast_tx",
      "+test=stalls",
      "+test=handover",
      "+test=gaps",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=registers",
      "+test=loop_limits",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/dc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "dc_aperture"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/maar_dc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
