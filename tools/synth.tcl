# ============================================================================
# synth.tcl : gatesyn script for both levels
# ============================================================================
#
# Run as: gatesyn tools/synth.tcl
# Settings come from the environment (tools.mk sets them):
#   SYNTH_TOP        dc_aperture or maar_dc
#   SYNTH_OUT        output folder
#   SYNTH_RTL        source files, package first
#   SYNTH_SDC        constraint file
#   SYNTH_BLACKBOX   modules kept as black boxes (may be empty)
#   SYNTH_KEEP       modules built within their own borders (may be empty)
#   SYNTH_LIBS       Liberty files, standard cells first, macros last
#   SYNTH_LEFS       technology LEF, then cell and macro LEFs
#   SDC_HELPER_DIR   folder of the helper that the constraints source
#   THREADS          thread count

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)

set_thread_count $env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# Scan flops come in after the floorplan, pads belong to the chip, and the
# plain latch-based gate is left out so that every gate has a test enable.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_1
}

# ============================================================================
# Design
# ============================================================================

set rtl_options [list -top $top]
foreach module $env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# Kept modules are built where they stand, with no logic merged over their
# borders, so that placement finds their cells by the module's path.
if {[info exists env(SYNTH_KEEP)] && $env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -in_place {*}$env(SYNTH_KEEP)
}

# Registers stay one for one with the source, so that the RTL checks of sign-off
# can pair them; this costs a few percent of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# The constraints take their port budget helper from the sign-off install
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SYNTH_SDC)

# ============================================================================
# Build
# ============================================================================

synthesize

# ============================================================================
# Reports and netlist
# ============================================================================

report_results
report_cell_usage    > $out/$top.cells.rpt
report_design_area   > $out/$top.area.rpt
report_checks -path_count 20 > $out/$top.timing.rpt

write_netlist -flat -paths $out/$top.v
