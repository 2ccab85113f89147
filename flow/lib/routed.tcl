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
  set joined   0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    if {[joined_by_pin $net]} {
      incr joined
    } else {
      incr unrouted
    }
  }
  set antennas [check_antennas -report_file $::build_dir/$name.antenna.rpt]
  utl::info FLW 41 "Router markers $markers, wiring faults $faults, unrouted nets $unrouted, antenna violations $antennas."
  if {$joined > 0} {
    utl::info FLW 42 "$joined nets join a port drawn on a block's pin without a wire."
  }
}

# A port drawn over the pin of a block that it feeds needs no wire
proc joined_by_pin {net} {
  if {[$net getBTermCount] != 1 || [$net getITermCount] != 1} {
    return 0
  }
  set iterm [lindex [$net getITerms] 0]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  set port [[lindex [$net getBTerms] 0] getBBox]
  set pin  [$iterm getBBox]
  return [expr {[$port xMin] <= [$pin xMax] && [$pin xMin] <= [$port xMax] &&
                [$port yMin] <= [$pin yMax] && [$pin yMin] <= [$port yMax]}]
}
