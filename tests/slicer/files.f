// ============================================================================
// files.f : sources of the slot slicer test
// ============================================================================

+define+FUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/dc_pkg.sv
rtl/dc_clock_gate.sv
rtl/dc_pair_sum.sv
rtl/dc_combiner.sv
rtl/dc_pam4_slicer.sv
tests/slicer/dc_slicer_lanes.sv
tests/slicer/dc_slicer_tb.sv
