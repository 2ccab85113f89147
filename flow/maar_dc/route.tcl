# ============================================================================
# route.tcl : maar_dc global route, repair and antennas
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/maar_dc/setup.tcl

set clock_tree_built 1
load_level_corners 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Diodes at the partitions' outputs
# ============================================================================

# The partition's abstract has no antenna values, so the router never counts
# the gate area behind a top wire that a partition drives. Each top gate on
# such a net gets a diode beside it.
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach aperture [block_instances] {
  foreach iterm [$aperture getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      lassign [[$sink getInst] getLocation] x y
      set diode [odb::dbInst_create $block $diode_master [$aperture getName]_output_diode_$count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
}
utl::info FLW 60 "$count diodes beside the gates that the partitions drive."

global_connect
detailed_placement
check_placement

# ============================================================================
# Global route
# ============================================================================

foreach layer [lsort [array names route_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# Overflow is allowed here so that its report and picture can be made. The
# detailed routing step refuses a global route that overflowed.
global_route -congestion_report_file $build_dir/5_1_grt.congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_corner_slack

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ============================================================================
# Antennas
# ============================================================================

repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build_dir/5_1_grt.antenna.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_design_area
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $build_dir/5_1_grt.endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build_dir/5_1_grt.hold.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/5_1_grt.paths.rpt

save_step 5_1_grt
