# ============================================================================
# corners.tcl : slow and fast corners in one session
# ============================================================================

# ============================================================================
# Libraries
# ============================================================================

proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner slow $::env(SRAM_SLOW_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  read_liberty -corner fast $::env(SRAM_FAST_LIB)
}

proc load_corner_step {name} {
  read_corner_libraries
  read_db $::build_dir/$name.odb
  read_constraints
}

# ============================================================================
# Reports
# ============================================================================

proc report_corner_slack {} {
  foreach corner {slow fast} {
    utl::info FLW 30 [format "%s corner: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns." $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}

# Late arrival at the clock pins of the flops below one clock port. With both
# corners loaded the late arrival is the slow corner's.
proc report_register_latency {port} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst findITerm CLK] eq "NULL" || [clock_root $inst] ne $port} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set low  [lindex $arrivals 0]
  set high [lindex $arrivals end]
  utl::info FLW 31 [format "%s: %d flops, latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns." \
    $port [llength $arrivals] $low $high [expr {$sum / [llength $arrivals]}] [expr {$high - $low}]]
}
