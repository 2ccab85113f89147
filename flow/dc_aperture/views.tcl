# ============================================================================
# views.tcl : dc_aperture abstract, timing views and netlist
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/dc_aperture/setup.tcl

set corner    $env(VIEW_CORNER)
set views_dir $build_dir/views

# ============================================================================
# Libraries of one corner
# ============================================================================

# A session holds a single corner, since with several loaded every timing
# view gets the slow corner's clock-to-output and hides hold at the top.
set cell_libs [dict create slow $env(SLOW_LIB)      typ $env(TYP_LIB)      fast $env(FAST_LIB)]
set sram_libs [dict create slow $env(SRAM_SLOW_LIB) typ $env(SRAM_TYP_LIB) fast $env(SRAM_FAST_LIB)]

read_lef     $env(TECH_LEF)
read_lef     $env(CELL_LEF)
read_lef     $env(SRAM_LEF)
read_liberty [dict get $cell_libs $corner]
read_liberty [dict get $sram_libs $corner]
read_db      $build_dir/6_final.odb

set clock_tree_built 1
read_constraints

# ============================================================================
# Parasitics
# ============================================================================

extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $views_dir/dc_aperture_$corner.spef
read_spef  $views_dir/dc_aperture_$corner.spef

# ============================================================================
# Timing view
# ============================================================================

write_timing_model -library_name dc_aperture_$corner -cell_name dc_aperture $views_dir/dc_aperture_$corner.lib

report_worst_slack -max
report_worst_slack -min
report_clock_latency

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dc_aperture.lef
  write_verilog $views_dir/dc_aperture.v
  write_sdc     $views_dir/dc_aperture.sdc
}
