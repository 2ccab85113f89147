# ============================================================================
# detail_route.tcl : maar_dc fill cells and detailed route
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/maar_dc/setup.tcl

# A global route that overflowed would take the router hours and leave
# detours in every crowded net, so the step stops on it. The report gives
# each edge's capacity after the layer adjustments. An edge may pass that
# capacity by the smallest reserve, since its tracks are then still free.
set congestion $build_dir/5_1_grt.congestion.rpt
if {![file exists $congestion]} {
  utl::error FLW 80 "No congestion report from the global route."
}
set reserve [tcl::mathfunc::min {*}[lmap layer [array names route_adjustment] {set route_adjustment($layer)}]]
set stream  [open $congestion r]
set edges   0
set blocked 0
foreach {-> capacity usage} [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} [read $stream]] {
  incr edges
  if {$usage > $capacity / (1.0 - $reserve)} {
    incr blocked
  }
}
close $stream
utl::info FLW 81 "Global route: $edges gcell edges over their adjusted capacity, $blocked of them beyond their tracks."
if {$blocked > 0} {
  utl::error FLW 82 "Global route overflowed on $blocked gcell edges, see $congestion."
}

set clock_tree_built 1
load_level_corners 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Fill cells
# ============================================================================

# Decap cells break the kit's Metal1 spacing rule, so only plain fill goes in
filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $build_dir/5_2_route.drc.rpt -verbose 1

check_routed_design 5_2_route

save_step 5_2_route

# ============================================================================
# Reports
# ============================================================================

# Extraction follows the saved step, since it drops the router's patches
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_design_area
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $build_dir/5_2_route.endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build_dir/5_2_route.hold.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/5_2_route.paths.rpt
