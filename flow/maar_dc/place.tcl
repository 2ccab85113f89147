# ============================================================================
# place.tcl : maar_dc placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/maar_dc/setup.tcl

load_level 2_2_grid
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die_width       [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height      [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_height     [expr {[[[$block findInst u_ap0] getBBox] yMin] / double($dbu)}]
set partition_top   [expr {[[[$block findInst u_ap0] getBBox] yMax] / double($dbu)}]

# ============================================================================
# Module regions
# ============================================================================

# Each group gets a box over the strip's height, centred at its share of the
# die width and sized for its cells at the group density. A flat netlist
# names only its registers after their module, so a gate joins the group of
# the registers it feeds, and only where every register, port and partition
# pin in its fan-out lies in that one group. Shared logic is left free for
# timing-driven placement.
set group_of [dict create]
foreach {name centre prefixes} $module_groups {
  foreach prefix $prefixes {
    dict set group_of $prefix $name
  }
}

set label [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group other
  } elseif {[$master isSequential]} {
    set prefix [lindex [split [$inst getName] .] 0]
    set group  [expr {[dict exists $group_of $prefix] ? [dict get $group_of $prefix] : "other"}]
    dict set label [$inst getName] $group
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend queue [list [$iterm getNet] $group]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] other]
  }
}

# A gate reached from two groups becomes mixed, and mixed spreads back
# through its fan-in once.
for {set i 0} {$i < [llength $queue]} {incr i} {
  lassign [lindex $queue $i] net group
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![$master isCore]} continue
  set name [$inst getName]
  if {[dict exists $label $name]} {
    set old [dict get $label $name]
    if {$old eq $group || $old eq "mixed"} continue
    set group mixed
  }
  dict set label $name $group
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [list [$iterm getNet] $group]
    }
  }
}

set strip_bottom [expr {round($partition_top * $dbu)}]
set strip_top    [expr {round($die_height * $dbu)}]

foreach {name centre prefixes} $module_groups {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $label $inst_name] && [dict get $label $inst_name] eq $name} {
      lappend members $inst
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  if {[llength $members] == 0} continue
  set width [expr {round($area / $group_density / ($strip_top - $strip_bottom) * $dbu * $dbu)}]
  set x0    [expr {max(0, min(round($die_width * $dbu) - $width, round($centre * $die_width * $dbu) - $width / 2))}]
  hold_in_region $name [list $x0 $strip_bottom [expr {$x0 + $width}] $strip_top] $members
}

# Margins beside the partitions keep their rows for the clock trunk. Cells
# placed there hang on wires more than a millimetre long up to the strip.
set west_edge [expr {[[[$block findInst u_ap0] getBBox] xMin] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_ap[expr {$partition_count - 1}]] getBBox] xMax] / double($dbu)}]
create_blockage -soft -region [list 0 $band_height $west_edge $partition_top]
create_blockage -soft -region [list $east_edge $band_height $die_width $partition_top]

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -virtual_cts -density $placement_density -random_seed $placement_seed

# ============================================================================
# Scan chains
# ============================================================================

# Chain c enters partition c / 4 as its scan input c mod 4, leaves it on the
# partition's scan output of that number, then passes the top flops of one
# column of the strip and ends on scan_out[c]. The ring clock's flops open
# chain 0, so that chain changes clock once.
set ring {}
set core {}
foreach flop [scan_flops] {
  if {[clock_root $flop] eq "clk"} {
    lappend core $flop
  } else {
    lappend ring $flop
  }
}
set chains [order_by_location $core $scan_chain_count [expr {50 * $dbu}]]
lset chains 0 [concat [lindex [order_by_location $ring 1 [expr {50 * $dbu}]] 0] [lindex $chains 0]]

for {set c 0} {$c < $scan_chain_count} {incr c} {
  set inst  [$block findInst u_ap[expr {$c / $partition_chains}]]
  set iterm [$inst findITerm "scan_out\[[expr {$c % $partition_chains}]\]"]
  set previous [$iterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$inst getName]_scan_out_[expr {$c % $partition_chains}]"]
    $iterm connect $previous
  }

  set chain [move_off_end [lindex $chains $c] $sync_first_stage]
  foreach flop $chain {
    set data [$flop findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $flop]
  }

  set out_term [$block findBTerm "scan_out\[$c\]"]
  set old_net  [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  remove_dangling_driver $old_net
  utl::info FLW 52 "Chain $c: [$inst getName] then [llength $chain] flops."
}

set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL" && [$tie_net getITermCount] <= 1} {
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}
remove_unloaded_buffers

# ============================================================================
# Spare cells
# ============================================================================

# The top's spares stand in the strip. They come after stitching, so that no
# chain takes their flops.
place_spare_groups [list 0 $strip_bottom [expr {round($die_width * $dbu)}] $strip_top]

# ============================================================================
# Repair and legalization
# ============================================================================

# The ADC ports have their buffers in the band from the floorplan. Every
# later step leaves those buffers and both of their nets as they are.
foreach port [get_ports adc*] {
  set_dont_touch [get_nets -of_objects $port]
}
foreach inst [get_cells port_buffer_*] {
  set_dont_touch $inst
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# Sign-off asks for a buffer at every other port that switches
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# The buffer that each port now meets is held from here on, at the size
# that the repair gave it: the tree's setup repair removes buffers that it
# finds of no use, and took ring_rst_n's in the first release run of 1.11.
# The clock ports are the tree's.
set held_ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk} || [string match adc* $name]} continue
  set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
  if {[llength $pins] != 1} continue
  set inst [get_cells -of_objects $pins]
  if {![string match sg13g2_buf_* [get_property $inst ref_name]]} continue
  set_dont_touch $inst
  incr held_ports
}
utl::info FLW 85 "$held_ports port buffers held after the repair."

detailed_placement
improve_placement

# Only the cells of failing paths are changed. Sizing every cell together
# spent about 8,000 um2 on paths that met, which took the strip past its
# target with the die at its goal.
estimate_parasitics -placement
repair_failing_setup
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

set strip_cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [lindex [$inst getLocation] 1] >= $strip_bottom} {
    set strip_cell_area [expr {$strip_cell_area + [master_area [$inst getMaster]]}]
  }
}
utl::info FLW 53 [format "Strip: %.0f um2 of cells, %.1f%% of %.0f um2." $strip_cell_area \
  [expr {100 * $strip_cell_area / ($die_width * ($die_height - $partition_top))}] \
  [expr {$die_width * ($die_height - $partition_top)}]]

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/3_place.endpoints.rpt
report_checks -path_delay max -to [get_pins u_ap*/rst_n] -group_path_count 4 -endpoint_path_count 1 \
  -format end > $build_dir/3_place.reset.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build_dir/3_place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place.drv.rpt

save_step 3_place
