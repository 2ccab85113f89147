# ============================================================================
# eco_settings.tcl : maar_dc settings of the metal-only ECO
# ============================================================================

# ============================================================================
# Steps and modes
# ============================================================================

proc load_eco_step {name} {
  load_level_corners $name
}

set eco_test_modes  {shift mbist}
set eco_corner_libs [dict create slow [list $env(SLOW_LIB) $env(SRAM_SLOW_LIB) $aperture_lib] \
                                 fast [list $env(FAST_LIB) $env(SRAM_FAST_LIB) $aperture_fast]]

# The release ECO's tighter bound on the long scan feeds into the far
# partitions' ring-clock flops holds here too
proc eco_func_constraints {} {
  set_max_delay [expr {7.692 - 0.15}] -ignore_clock_latency \
    -from [get_ports {scan_in[*]}] -to [get_clocks ring_clk]
}

# ============================================================================
# Edits
# ============================================================================

set eco_prefix        eco_
set eco_gate_reach    100.0
set eco_flop_reach    150.0
set eco_fanout_limit  8
set eco_clocks        {clk}

array set eco_route_adjustment [array get route_adjustment]

# ============================================================================
# Timing
# ============================================================================

# Sign-off asks 0.15 ns of setup and no hold slack below zero. A metal-only
# change adds and sizes no cell, so these are checked and never repaired.
set eco_setup_target  0.15
set eco_hold_target   0.0
