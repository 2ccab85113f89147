# ============================================================================
# layout_hooks.tcl : router-specific steps behind neutral names
# ============================================================================

# tools.mk names this file in LAYOUT_HOOKS, and flow/lib/setup.tcl sources
# it in every layout session, so the flow's scripts call only the names
# below for steps that OpenROAD's commands do not cover.

# Timing, load and slew repair on a routed design, with its own extraction
# and rerouting, in rounds that are undone where they lose. Options as for
# laypnr's repair_routed_timing, except -wire_share SHARE: the share of the
# clock period kept in hand for heavier wires, over which the wires of
# paths near the target are priced heavier by ten times the share
# (laypnr's -fill_share).
proc repair_routed_design {args} {
  set options {}
  foreach arg $args {
    if {$arg eq "-wire_share"} {
      lappend options -fill_share
    } else {
      lappend options $arg
    }
  }
  repair_routed_timing {*}$options
}

# Setup repair that changes only the cells of failing paths, a few at a
# time, each timed (laypnr's repair_timing -setup -few_cells). Further
# options as for repair_timing.
proc repair_failing_setup {args} {
  repair_timing -setup -few_cells {*}$args
}
