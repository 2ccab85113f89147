# ============================================================================
# eco.tcl : dc_aperture ECO on the routed design
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/dc_aperture/setup.tcl

set base $env(ECO_BASE)
set out  $env(ECO_OUT)
set clock_tree_built 1
load_corner_step $base
set_routing_layers -signal $signal_layers -clock $clock_layers

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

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

# Setup is kept 0.25 ns clear on extracted wires: sign-off's target of
# 0.15 ns, and the 0.08 ns by which sign-off read the partition's worst
# path below this session's in run O6. Hold keeps 70 ps: the flat check's
# 50 ps, and the 7 ps by which sign-off and flat timing read the partition's
# scan paths below this session in run O8, with some room.
set eco_setup_margin 0.25
set eco_hold_margin  0.07

extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_corner_slack

# The repair runs even where slack is met, since it also mends slew and
# load limits on the routed wires: an SRAM's BIST data pin was left at
# 0.96 ns of slew against 0.60 ns when it ran only for slack (run W5).
remove_fillers
repair_routed_design -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $env(RCX_RULES)] \
  -route_args   [list -output_drc $build_dir/$out.drc.rpt]

# ============================================================================
# Antennas
# ============================================================================

# Rerouted nets can break the antenna rules again, and sign-off adds the
# lower layers into the cumulative ratio at some macro pins where the checker
# here does not, so the repair keeps the margin of the routing step.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -output_drc $build_dir/$out.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect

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
report_register_latency ring_clk
report_clock_latency -corner slow
report_clock_latency -corner fast
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $build_dir/$out.endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build_dir/$out.hold.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/$out.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$out.drv.rpt
