# ============================================================================
# eco_settings.tcl : maar_dc settings of the functional ECO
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
set eco_fanout_limit  8
set eco_tap_distance  50.0
set eco_tap_cell      sg13g2_buf_2
set eco_clocks        {clk}

# New gates on a net that a partition drives get a diode beside them, as
# the routing step gave the old ones
set eco_block_diodes  1

array set eco_route_adjustment [array get route_adjustment]

# ============================================================================
# Timing
# ============================================================================

# Sign-off read the new flag's clear path 0.41 ns later than this
# extraction (+0.144 ns against +0.55 ns, run W13), where weak gates drive
# long wires across the strip, so the edited logic keeps 0.60 ns of setup,
# sign-off's 0.15 and that gap. Hold keeps 0.10 ns, as in the partition.
set eco_setup_margin  0.60
set eco_hold_margin   0.10
set eco_setup_target  0.15
set eco_hold_target   0.0
