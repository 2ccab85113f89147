# ============================================================================
# routed.tcl : checks of a routed design
# ============================================================================

# Router markers, wiring faults, unrouted nets and antenna violations, each
# logged and the antenna report written beside the step.
proc check_routed_design {name} {
  set block    [ord::get_db_block]
  set markers  [finish_route]
  set faults   [check_wiring]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set antennas [check_antennas -report_file $::build_dir/$name.antenna.rpt]
  utl::info FLW 41 "Router markers $markers, wiring faults $faults, unrouted nets $unrouted, antenna violations $antennas."
}
