{
  "top": "dc_aperture",
  "files": [
    "rtl/dc_pkg.sv",
    "rtl/dc_aperture.sv",
    "rtl/dc_aperture_regs.sv",
    "rtl/dc_clock_gate.sv",
    "rtl/dc_delay_tracker.sv",
    "rtl/dc_elastic_buffer.sv",
    "rtl/dc_farrow.sv",
    "rtl/dc_mbist_collar.sv",
    "rtl/dc_power_estimator.sv",
    "rtl/dc_ring_node.sv",
    "rtl/dc_sample_window.sv",
    "rtl/dc_sram_2p512x16.sv",
    "rtl/dc_sync.sv",
    "rtl/dc_weighting.sv"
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
      "rtl/dc_clock_mux.sv",
      "rtl/dc_combiner.sv",
      "rtl/dc_framer_link.sv",
      "rtl/dc_gardner.sv",
      "rtl/dc_loop_filter.sv",
      "rtl/dc_mbist_controller.sv",
      "rtl/dc_nco.sv",
      "rtl/dc_pair_sum.sv",
      "rtl/dc_pam4_slicer.sv",
      "rtl/dc_reset_sync.sv",
      "rtl/dc_ring_controller.sv",
      "rtl/dc_test_access.sv",
      "rtl/dc_top_regs.sv",
      "rtl/maar_dc.sv",
      "model/dc_model.sv",
      "tb/dc_tb_pkg.sv",
      "tb/maar_dc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=status_bits"
    ],
    "instance": "dut.u_ap0"
  },
  "spec": "doc/spec.rst",
  "model": "model/dc_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dc_aperture/func.sdc"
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
