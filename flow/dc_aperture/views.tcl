# ============================================================================
# views.tcl : dc_aperture abstract, timing views and netlist
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/dc_aperture/setup.tcl

set corner    $env(VIEW_CORNER)
set views_dir $build_dir/views

# ============================================================================
# Libraries of one corner
# ============================================================================

# A session holds a single corner, since with several loaded every timing
# view gets the slow corner's clock-to-output and hides hold at the top.
set cell_libs [dict create slow $env(SLOW_LIB)      typ $env(TYP_LIB)      fast $env(FAST_LIB)]
set sram_libs [dict create slow $env(SRAM_SLOW_LIB) typ $env(SRAM_TYP_LIB) fast $env(SRAM_FAST_LIB)]

read_lef     $env(TECH_LEF)
read_lef     $env(CELL_LEF)
read_lef     $env(SRAM_LEF)
read_liberty [dict get $cell_libs $corner]
read_liberty [dict get $sram_libs $corner]
read_db      $build_dir/6_final.odb

set clock_tree_built 1
read_constraints

# ============================================================================
# Parasitics
# ============================================================================

extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $views_dir/dc_aperture_$corner.spef
read_spef  $views_dir/dc_aperture_$corner.spef

# ============================================================================
# Timing view
# ============================================================================

write_timing_model -library_name dc_aperture_$corner -cell_name dc_aperture $views_dir/dc_aperture_$corner.lib

report_worst_slack -max
report_worst_slack -min
report_clock_latency

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/dc_aperture.lef.raw

  # The writer bloats obstructions by a spacing, which takes them past the
  # outline and over the edge pins; the top reaches those pins from outside,
  # so the obstructions are cut back to the outline.
  set die    [[ord::get_db_block] getDieArea]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

  # TopMetal1 holds only the supply straps, so its obstruction is those
  # straps and not the whole outline. The top then crosses the partition
  # on TopMetal1 between them, down to its TopMetal2 lines.
  set strap_layer_db [[ord::get_db_tech] findLayer $strap_layer]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $strap_layer_db} continue
        lappend straps [format "     RECT %.3f %.3f %.3f %.3f ;" \
          [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
          [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 30 "No $strap_layer straps found for the abstract."
  }

  set raw    [open $views_dir/dc_aperture.lef.raw r]
  set lef    [open $views_dir/dc_aperture.lef w]
  set in_obs 0
  set layer  ""
  while {[gets $raw line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer eq $strap_layer} {
        puts $lef $line
        puts $lef [join $straps "\n"]
        continue
      }
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {$layer eq $strap_layer} continue
      set x1 [expr {max($x1, 0.0)}]
      set y1 [expr {max($y1, 0.0)}]
      set x2 [expr {min($x2, $width)}]
      set y2 [expr {min($y2, $height)}]
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    puts $lef $line
  }
  close $raw
  close $lef
  file delete $views_dir/dc_aperture.lef.raw
  # Via pads of the supply stacks that cross the outline, which the abstract
  # does not show. The top keeps its wires clear of them.
  set stacks [open $views_dir/dc_aperture.edge_pads w]
  set pad_count 0
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire yMax] <= [$die yMax]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        lassign [$wire getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING" || $y + [$box yMax] <= [$die yMax]} continue
          puts $stacks [format "%s %s %.3f %.3f %.3f %.3f" $net_name [$layer getName] \
            [expr {double($x + [$box xMin]) / $dbu}] [expr {double($y + [$box yMin]) / $dbu}] \
            [expr {double($x + [$box xMax]) / $dbu}] [expr {double($y + [$box yMax]) / $dbu}]]
          incr pad_count
        }
      }
    }
  }
  close $stacks
  utl::info FLW 31 "$pad_count supply via pads cross the outline."

  write_verilog $views_dir/dc_aperture.v
  write_sdc     $views_dir/dc_aperture.sdc
}
