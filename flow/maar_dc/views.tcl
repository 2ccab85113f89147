# ============================================================================
# views.tcl : maar_dc abstract, timing views, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/maar_dc/setup.tcl

set corner         $env(VIEW_CORNER)
set views_dir      $build_dir/views
set aperture_views [file dirname $aperture_lef]

# ============================================================================
# Libraries of one corner
# ============================================================================

# A session holds a single corner, as for the partition's views, so that
# the fast view never takes the slow corner's clock-to-output.
set cell_libs [dict create slow $env(SLOW_LIB)      typ $env(TYP_LIB)      fast $env(FAST_LIB)]
set sram_libs [dict create slow $env(SRAM_SLOW_LIB) typ $env(SRAM_TYP_LIB) fast $env(SRAM_FAST_LIB)]

read_lef     $env(TECH_LEF)
read_lef     $env(CELL_LEF)
read_lef     $env(SRAM_LEF)
read_lef     $aperture_lef
read_liberty [dict get $cell_libs $corner]
read_liberty [dict get $sram_libs $corner]
read_db      $build_dir/6_final.odb

set partitions [lmap inst [block_instances] {$inst getName}]

# ============================================================================
# Abstract
# ============================================================================

# The abstract writer gives each signal pin the antenna gate and diffusion
# areas of the cells and partition pins on its net.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/maar_dc.lef.raw

  # Obstructions are cut back to the outline, since the clock pin's shape
  # straddles the west edge and the chip reaches every pin from outside.
  set die    [[ord::get_db_block] getDieArea]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set raw    [open $views_dir/maar_dc.lef.raw r]
  set lef    [open $views_dir/maar_dc.lef w]
  set in_obs 0
  while {[gets $raw line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent \
        [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    puts $lef $line
  }
  close $raw
  close $lef
  file delete $views_dir/maar_dc.lef.raw
}

# ============================================================================
# Parasitics and netlist
# ============================================================================

# The top's SPEF holds its own nets; each partition's comes from its views
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $views_dir/maar_dc_$corner.spef

# One netlist holds the partition's module ahead of the top's
write_verilog $views_dir/maar_dc_top.v
set netlist [open $views_dir/maar_dc.v w]
foreach part [list $aperture_views/dc_aperture.v $views_dir/maar_dc_top.v] {
  set stream [open $part r]
  fcopy $stream $netlist
  close $stream
}
close $netlist
file delete $views_dir/maar_dc_top.v

# ============================================================================
# Timing view
# ============================================================================

# The model is written from both netlists with their parasitics, so that
# every path from a port into a partition is timed on its own cells.
read_verilog $views_dir/maar_dc.v
link_design -hier maar_dc

read_spef $views_dir/maar_dc_$corner.spef
foreach instance $partitions {
  read_spef -path $instance $aperture_views/dc_aperture_$corner.spef
}

set clock_tree_built 1
read_constraints

write_timing_model -library_name maar_dc_$corner -cell_name maar_dc $views_dir/maar_dc_$corner.lib

report_worst_slack -max
report_worst_slack -min
report_clock_latency
