# ============================================================================
# eco_settings.tcl : dc_aperture settings of the metal-only ECO
# ============================================================================

# ============================================================================
# Steps and modes
# ============================================================================

proc load_eco_step {name} {
  load_corner_step $name
}

# The partition times mbist as func, so shift is the only other mode
set eco_test_modes  {shift}
set eco_corner_libs [dict create slow [list $env(SLOW_LIB) $env(SRAM_SLOW_LIB)] \
                                 fast [list $env(FAST_LIB) $env(SRAM_FAST_LIB)]]

proc eco_func_constraints {} {
}

# ============================================================================
# Edits
# ============================================================================

set eco_prefix        eco_
set eco_gate_reach    100.0
set eco_flop_reach    150.0
set eco_fanout_limit  8
set eco_clocks        {clk ring_clk}
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Reserves of the partition's own global route
array set eco_route_adjustment {Metal1 0.50 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# ============================================================================
# Timing
# ============================================================================

# Sign-off asks 0.15 ns of setup and no hold slack below zero. A metal-only
# change adds and sizes no cell, so these are checked and never repaired.
set eco_setup_target  0.15
set eco_hold_target   0.0
