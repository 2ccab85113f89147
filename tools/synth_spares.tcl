# ============================================================================
# synth_spares.tcl : gatesyn script mapping a patch onto spare kinds
# ============================================================================

set out $env(SPARE_OUT)

set_thread_count $env(THREADS)

# ============================================================================
# Library
# ============================================================================

read_liberty $env(SPARE_LIB)

# Every cell is barred but the spare kinds, so the patch uses nothing that
# the layout does not already hold
set kinds $env(SPARE_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  if {$name ni $kinds} {
    lappend barred $name
  }
}
set_dont_use $barred

# ============================================================================
# Patch
# ============================================================================

read_rtl -top eco_patch $env(SPARE_RTL)

# Ports are wired straight to the start nets and ends, so no port buffer
# or tie cell may stand between them
set_port_buffer -none

synthesize -goal area

report_cell_usage > $out/spares.cells.rpt
write_netlist -flat -noattr $out/spares.v
