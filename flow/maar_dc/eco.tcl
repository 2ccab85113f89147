# ============================================================================
# eco.tcl : maar_dc ECO on the routed design
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/maar_dc/setup.tcl

set base $env(ECO_BASE)
set out  $env(ECO_OUT)
set clock_tree_built 1
load_level_corners $base
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Edits
# ============================================================================

if {[llength $env(ECO_SCRIPTS)] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach script $env(ECO_SCRIPTS) {
    source $script
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/$out.drc.rpt -verbose 1
}

# ============================================================================
# Timing repair
# ============================================================================

# Setup is kept 0.45 ns clear on extracted wires: sign-off's target of 0.15
# ns, and the 0.31 ns by which sign-off's extraction read the top's 40 worst
# endpoints later than this session's, on average (its wires carry about 15%
# more capacitance). Hold keeps 0.09 ns: the flat check's 0.05 ns and 0.04
# ns for the gap between this session and flat timing. The ring and framer
# inputs, which flat timing read 0.07 ns below this session in run O8,
# carry delay cells at their ports since then (eco_shift_hold.tcl), and a
# margin of 0.12 ns took 505 hold buffers and the strip to 69.3% in run W23.
set eco_setup_margin 0.45
set eco_hold_margin  0.09

# The scan feeds to the ring-clock flops of the far partitions run 2.4 mm,
# and sign-off read such a path 0.45 ns later than this session, 0.15 ns
# more than the mean, so the ECO bounds them that much tighter than the
# constraints do.
set feed_gap 0.15
set_max_delay [expr {7.692 - $feed_gap}] -ignore_clock_latency \
  -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]

# Sign-off's extraction read a 920 um net of the top 13% heavier than this
# session's (306 fF there, 270 fF here, against 300 fF), so the load and
# slew limits keep 15% in hand on the extracted wires
remove_fillers
global_route -start_incremental
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
repair_design -cap_margin 15 -slew_margin 15
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/$out.drc.rpt -verbose 1

extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_corner_slack

# The repair also prices the wires of paths near its target 15% heavier,
# as sign-off's extraction reads them, and keeps 1.5% of the period in hand
# for that (eco_wire_share). A chain of weak drivers on long wires gains
# the most delay from the heavier wires, and the setup margin alone, set by
# the mean gap, left such a chain (mbist_en to the far partition) 0.47 ns
# late against this session in run W26.
set eco_wire_share 0.015

remove_fillers
if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < $eco_hold_margin} {
  repair_routed_design -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -wire_share $eco_wire_share \
    -extract_args [list -ext_model_file $env(RCX_RULES)] \
    -route_args   [list -output_drc $build_dir/$out.drc.rpt]
}

# ============================================================================
# Antennas
# ============================================================================

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $build_dir/$out.drc.rpt -verbose 1

# ============================================================================
# Fill
# ============================================================================

# The band is filled last, so that its blockages hold through every repair
source $flow_dir/maar_dc/band_fill.tcl
filler_placement $fill_cells
global_connect

# ============================================================================
# Bus spacing
# ============================================================================

# The supply buses are set apart last, on the routed layout, which keeps
# every cell and signal wire in its place
source $flow_dir/maar_dc/bus_spacing.tcl

# ============================================================================
# Checks
# ============================================================================

check_placement
check_routed_design $out

save_step $out

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_design_area
report_register_latency clk
report_clock_latency -corner slow
report_clock_latency -corner fast
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $build_dir/$out.endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build_dir/$out.hold.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/$out.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$out.drv.rpt
