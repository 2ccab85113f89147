# ============================================================================
# eco_final.tcl : checks and reports of the metal-only ECO
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/eco_settings.tcl

set clock_tree_built 1
load_eco_step 2_route
eco::time_modes constraints/$level $eco_test_modes $eco_corner_libs
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

lassign [eco::read_start $build_dir/0_start.cells] start_cells start_nets

# ============================================================================
# Checks
# ============================================================================

check_placement
check_routed_design 6_final

save_step 6_final

# ============================================================================
# Reports
# ============================================================================

# Timing is read and reported, never repaired
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_design_area
foreach clock $eco_clocks {
  report_register_latency $clock
}
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $build_dir/6_final.endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build_dir/6_final.hold.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/6_final.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final.drv.rpt

# ============================================================================
# Summary
# ============================================================================

set summary [eco::summary $start_cells $start_nets $build_dir]
set stream [open $build_dir/eco_summary.txt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]
