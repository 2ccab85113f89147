# ============================================================================
# floorplan_check_top.tcl : placed top against floorplan and scan targets
# ============================================================================

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_lef $env(APERTURE_LEF)
read_def $env(DEF)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# ============================================================================
# Targets
# ============================================================================

set aspect_target    1.5
set aspect_tolerance 0.005
set channel_max      30.0
set band_rows_max    3
set buffer_shift_max 10.0
set strip_util       0.68
set strip_util_tol   0.01
set scan_chain_count 16

# ============================================================================
# Outline
# ============================================================================

set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$width / $height}]
result die_aspect [expr {abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance}] \
  "[format %.4f $aspect] (target 3:2), [format %.2f $width] x [format %.2f $height] um"

# ============================================================================
# Partitions
# ============================================================================

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dc_aperture"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $partitions]

set names  [lmap inst $partitions {$inst getName}]
set orient [lsort -unique [lmap inst $partitions {$inst getOrient}]]
result partition_count [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
result partition_order [expr {$names eq {u_ap0 u_ap1 u_ap2 u_ap3}}] "west to east: $names"
result partition_orientation [expr {$orient eq "R0"}] "orientations: $orient"

set channels {}
for {set i 1} {$i < [llength $partitions]} {incr i} {
  set west [[lindex $partitions [expr {$i - 1}]] getBBox]
  set east [[lindex $partitions $i] getBBox]
  lappend channels [microns [expr {[$east xMin] - [$west xMax]}]]
}
set widest [tcl::mathfunc::max {*}$channels]
set narrow [tcl::mathfunc::min {*}$channels]
result channels [expr {$narrow >= 0 && $widest <= $channel_max}] "widths $channels um (at most $channel_max)"

# ============================================================================
# Port-buffer band
# ============================================================================

# The partitions stand on a band of one to three rows at the south edge. Each
# ADC port feeds one cell there, which drives the partition pin above it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_tops  [lsort -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
set band_top   [lindex $band_tops 0]
set band_rows  [expr {double($band_top - [$die yMin]) / $row_height}]
set whole_rows [expr {round($band_rows)}]
result partition_band [expr {[llength $band_tops] == 1 && abs($band_rows - $whole_rows) < 1e-6 &&
                             $whole_rows >= 1 && $whole_rows <= $band_rows_max}] \
  "partitions stand on the port-buffer band at the south edge: bottoms at [lmap y $band_tops {microns $y}] um, [format %.2f $band_rows] rows (1 to $band_rows_max)"

set port_buffers {}
set unbuffered   {}
set adc_ports    0
foreach bterm [$block getBTerms] {
  if {![string match adc* [$bterm getName]]} continue
  incr adc_ports
  set net    [$bterm getNet]
  set loads  [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {$iterm getInst}]}]
  set buffer [lindex $loads 0]
  set placed 0
  if {[llength $loads] == 1 && ![[$buffer getMaster] isBlock]} {
    set outputs [lmap iterm [$buffer getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    set pins [lmap iterm [[lindex $outputs 0] getITerms] {
      expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }]
    set box [$buffer getBBox]
    if {[llength $outputs] == 1 && [llength $pins] == 1} {
      set pin   [[lindex $pins 0] getBBox]
      set shift [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0) / $dbu}]
      set placed [expr {[$box yMin] >= [$die yMin] && [$box yMax] <= $band_top && $shift <= $buffer_shift_max}]
    }
  }
  if {$placed} {
    lappend port_buffers [$buffer getName]
  } else {
    lappend unbuffered [$bterm getName]
  }
}
result adc_port_buffers [expr {$adc_ports > 0 && [llength $unbuffered] == 0}] \
  "[llength $port_buffers] of $adc_ports ADC ports drive one cell in the band within $buffer_shift_max um of their partition pin; not: [lrange $unbuffered 0 5]"

# ============================================================================
# Strip utilization
# ============================================================================

set strip_bottom [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set west_edge    [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
set cell_area 0.0
set outside   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $strip_bottom && [$box xMax] > $west_edge &&
      [$inst getName] ni $port_buffers} {
    incr outside
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set strip_area [expr {$width * (double([$die yMax] - $strip_bottom) / $dbu)}]
set used [expr {$cell_area / $strip_area}]
result strip_utilization [expr {abs($used - $strip_util) <= $strip_util_tol}] \
  "[format %.1f [expr {100 * $used}]]% of the strip, target [format %.0f [expr {100 * $strip_util}]]% within [format %.0f [expr {100 * $strip_util_tol}]] point"
result strip_cells [expr {$outside == 0}] "cells south of the strip, away from the west margin, other than port buffers: $outside"

# ============================================================================
# Pin sides
# ============================================================================

proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set sides {
  adc*        south
  frm_*       east
  ring_*      north
  rst_n       west
  mbist_*     west
  test_mode   west
  scan_*      west
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[pin_side $bterm] ne $side} {
        lappend misplaced "$name [pin_side $bterm]"
      }
      break
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "misplaced: [llength $misplaced] [lrange $misplaced 0 5]"

set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set corner_distance [microns [expr {[$clock_box xMin] - [$die xMin] + [$clock_box yMin] - [$die yMin]}]]
result clock_entry [expr {$corner_distance <= 50.0}] "clk $corner_distance um from the south-west corner"

# ============================================================================
# Scan
# ============================================================================

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfr* $master]} {
    incr plain
  }
}
result scan_flops [expr {$plain == 0}] "plain flops left: $plain"

set ends 0
for {set c 0} {$c < $scan_chain_count} {incr c} {
  set in_net  [[$block findBTerm "scan_in\[$c\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  set loads   [lmap iterm [$in_net getITerms] {[$iterm getMTerm] getName}]
  set drivers [lmap iterm [$out_net getITerms] {[$iterm getMTerm] getName}]
  if {[llength $loads] > 0 && [llength $drivers] > 0} {
    incr ends
  }
}
result scan_ends [expr {$ends == $scan_chain_count}] \
  "$ends of $scan_chain_count chains with a load on scan_in and a driver on scan_out"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "FAIL floorplan_check_top: $failures checks failed"
  exit 1
}
puts "PASS floorplan_check_top: all checks passed"
exit 0
