// ============================================================================
// files.f : sources of the workload activity probe
// ============================================================================

+define+FUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
rtl/dc_pkg.sv
rtl/dc_aperture.sv
rtl/dc_aperture_regs.sv
rtl/dc_clock_gate.sv
rtl/dc_clock_mux.sv
rtl/dc_combiner.sv
rtl/dc_delay_tracker.sv
rtl/dc_elastic_buffer.sv
rtl/dc_farrow.sv
rtl/dc_framer_link.sv
rtl/dc_gardner.sv
rtl/dc_loop_filter.sv
rtl/dc_mbist_collar.sv
rtl/dc_mbist_controller.sv
rtl/dc_nco.sv
rtl/dc_pair_sum.sv
rtl/dc_pam4_slicer.sv
rtl/dc_power_estimator.sv
rtl/dc_reset_sync.sv
rtl/dc_ring_controller.sv
rtl/dc_ring_node.sv
rtl/dc_sample_window.sv
rtl/dc_sram_2p512x16.sv
rtl/dc_sync.sv
rtl/dc_test_access.sv
rtl/dc_top_regs.sv
rtl/dc_weighting.sv
rtl/maar_dc.sv
model/dc_model.sv
tb/dc_tb_pkg.sv
tb/maar_dc_tb.sv
tests/power/dc_workload_probe.sv
