# ============================================================================
# clock.tcl : dc_aperture clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/dc_aperture/setup.tcl

load_corner_step 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAM clock pins leave the tree while it is built and then hang on a
# buffer of their own higher up the tree, so the SRAMs are clocked earlier
# than the flops that capture their 6.4 ns read data.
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

# Input net of the cell that drives a clock net, or NULL at the root
proc clock_parent {net} {
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  set input [[$driver getInst] findITerm A]
  if {$input eq "NULL"} {
    set input [[$driver getInst] findITerm CLK]
  }
  return [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
}

# Each SRAM clock pin gets a buffer of its own on the net two levels above
# the SRAM's read capture flops, or higher where that net would pass the
# fanout limit, so that the SRAM is clocked ahead of those flops and no net
# goes over the limit of 8 loads. One buffer for both ports drew 79% of the
# DC limit in its Metal1 supply finger at 1.25 times the peak power (run W5).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set k 0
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

  set net [clock_parent [clock_parent [[$capture findITerm CLK] getNet]]]
  while {[$net getITermCount] - 1 + [llength $pins] > $clock_cluster_size && [clock_parent $net] ne "NULL"} {
    set net [clock_parent $net]
  }

  foreach pin $pins {
    set buffer   [odb::dbInst_create $block $buffer_master sram_clock_buffer_$k]
    set sram_net [odb::dbNet_create $block sram_clock_$k]
    set pin_box  [$pin getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMax]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $sram_net
    $pin connect $sram_net
    utl::info FLW 20 "[$sram getName] [[$pin getMTerm] getName] clocked through [$buffer getName] from [$net getName], ahead of [$capture getName]."
    incr k
  }
}

# A clock buffer whose registers all lie in one fenced band joins that band
# at their centre. Left outside, the legalizer moved the buffers of four
# read capture bands past the next SRAM, and their 300 um wires gave 182 ps
# of clock slew against 150 ps (run W22).
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  set region ""
  set x 0
  set y 0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    set sink_region [$sink getRegion]
    if {$sink_region eq "NULL" || ($region ne "" && $sink_region ne $region)} {
      set region NULL
      break
    }
    set region $sink_region
    set box [$sink getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$region eq "" || $region eq "NULL"} continue
  $region addInst $inst
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  utl::info FLW 21 "[$inst getName] placed in [$region getName] with its $count registers."
}
detailed_placement

# ============================================================================
# Repair
# ============================================================================

set clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_clock_nets

# Sign-off bounds the strip's inputs into the ring node's registers without
# the ring tree's latency, and here that tree gives them about 0.1 ns more
# than sign-off does, so setup aims 0.1 ns past zero.
repair_timing -setup -setup_margin 0.1

# Hold is repaired at both corners at once, since the fast corner binds it
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency -corner slow
report_clock_latency -corner fast
report_register_latency clk
report_register_latency ring_clk
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $build_dir/4_cts.endpoints.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format end > $build_dir/4_cts.hold.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build_dir/4_cts.hold_fast.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build_dir/4_cts.paths.rpt

save_step 4_cts
