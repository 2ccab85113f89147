# ============================================================================
# clock.tcl : maar_dc clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/maar_dc/setup.tcl

load_level_corners 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Tree
# ============================================================================

# The tree builder takes the partitions' own latency from their timing
# view, so their clk pins are clocked that much ahead of the strip's
# registers. Only the west margin has rows between the clock pin and the
# strip, so the trunk runs there.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# ============================================================================
# Repair
# ============================================================================

set clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_corner_slack
report_register_latency clk

# Partition pins, whose own tree adds its latency behind them
foreach pin [get_pins u_ap*/clk] {
  utl::info FLW 71 [format "%s: clock arrives at %.3f ns." [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

report_checks -path_delay max -group_path_count 10 -format end > $build_dir/4_cts.endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build_dir/4_cts.hold.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build_dir/4_cts.paths.rpt
report_checks -path_delay max -to [get_pins u_ap*/rst_n] -group_path_count 4 -endpoint_path_count 1 \
  -format end > $build_dir/4_cts.reset.rpt

save_step 4_cts
