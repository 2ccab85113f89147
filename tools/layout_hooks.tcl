# ============================================================================
# layout_hooks.tcl : router-specific steps behind neutral names
# ============================================================================

# Timing repair on a routed design, with its own extraction and rerouting
proc repair_routed_design {args} {
  repair_routed_timing {*}$args
}
