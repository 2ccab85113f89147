# ============================================================================
# clock.tcl : dc_aperture clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/dc_aperture/setup.tcl

load_step 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAM clock pins leave the tree while it is built and then join the net
# one level above their read capture flops, so the SRAMs are clocked a buffer
# earlier than the flops that capture their 6.4 ns read data.
set sram_clocks {}
foreach sram [block_instances] {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  lappend sram_clocks [list $sram $pins]
}

# ============================================================================
# Tree
# ============================================================================

clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

foreach item $sram_clocks {
  lassign $item sram pins
  set capture ""
  foreach iterm [$sram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        set capture [$load getInst]
        break
      }
    }
    if {$capture ne ""} break
  }
  set leaf   [[$capture findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  set net    $leaf
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach pin $pins {
    $pin connect $net
  }
  utl::info FLW 20 "[$sram getName] clocked from [$net getName], ahead of [$capture getName]."
}

# ============================================================================
# Repair
# ============================================================================

set clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_clock_nets
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/4_cts.endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build_dir/4_cts.hold.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build_dir/4_cts.paths.rpt

save_step 4_cts
