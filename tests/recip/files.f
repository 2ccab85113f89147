// ============================================================================
// files.f : sources of the reciprocal sweeps
// ============================================================================

+define+FUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/dc_pkg.sv
rtl/dc_clock_gate.sv
rtl/dc_pam4_slicer.sv
model/dc_model.sv
tests/recip/dc_recip_tb.sv
