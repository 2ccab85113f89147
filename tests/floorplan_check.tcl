# ============================================================================
# floorplan_check.tcl : placed partition against floorplan and scan targets
# ============================================================================

set test_dir [file dirname [file normalize [info script]]]
source [file join $test_dir .. flow $env(LEVEL) setup.tcl]

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(DEF)

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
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

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# The specification's utilization, held within one point on the placed and
# final layouts, whatever the flow's own settings say
set utilization_target    0.63
set utilization_tolerance 0.01

set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
  }
}

# ============================================================================
# Macros
# ============================================================================

set grid [$tech getManufacturingGrid]
set keepouts {}
set bad_orient {}
set off_grid {}
set outside {}
set stack_top [$die yMin]
foreach sram $srams {
  set box [$sram getBBox]
  if {[$sram getOrient] ne "MX"} {
    lappend bad_orient "[$sram getName] [$sram getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend off_grid [$sram getName]
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$sram getName]
  }
  set halo [expr {round($sram_halo * $dbu)}]
  set keepout [list \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  lappend keepouts $keepout
  set stack_top [expr {max($stack_top, [lindex $keepout 3])}]
}

result macro_count [expr {[llength $srams] == 3}] "[llength $srams] SRAMs"
result macro_orientation [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? $bad_orient : "all MX, pins facing the band to the north"}]
result macro_grid [expr {[llength $off_grid] == 0 && [llength $outside] == 0}] \
  "off grid: [llength $off_grid], outside the die: [llength $outside]"
set half [expr {([$die yMin] + [$die yMax]) / 2}]
result macro_south_half [expr {$stack_top <= $half}] \
  "column with halos ends at [microns $stack_top] um, half height [microns $half] um"

# Pins face logic: nothing but standard cells may stand in a halo or band
set facing 0
foreach sram $srams {
  set box  [$sram getBBox]
  set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round(($sram_halo + $sram_band) * $dbu)}]]
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $sram && [overlap $band [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
      incr facing
    }
  }
}
result macro_pin_band [expr {$facing == 0}] "$facing pin bands blocked by another SRAM"

# Read capture flops sit in the band above their SRAM's pins, and the ADC
# input register along the south edge
set far {}
set captures 0
foreach sram $srams {
  set top [[$sram getBBox] yMax]
  foreach iterm [$sram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      incr captures
      set y [[[$load getInst] getBBox] yMax]
      if {$y < $top || $y > $top + round(($sram_halo + $sram_band) * $dbu)} {
        lappend far [[$load getInst] getName]
      }
    }
  }
}
result capture_flops [expr {$captures > 0 && [llength $far] == 0}] \
  "$captures read capture flops, outside the band above their SRAM: [llength $far] [lrange $far 0 2]"

set far {}
set inputs 0
foreach bterm [$block getBTerms] {
  if {[lsearch -glob $south_ports [regsub {\[.*} [$bterm getName] ""]] < 0} continue

  # Loads behind the port's own buffer and behind hold delay cells count as
  # the port's
  set loads [[$bterm getNet] getITerms]
  for {set i 0} {$i < [llength $loads]} {incr i} {
    set load [lindex $loads $i]
    set master [[[$load getInst] getMaster] getName]
    if {[$load isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      lappend loads {*}[[[[$load getInst] findITerm X] getNet] getITerms]
    }
  }
  foreach load $loads {
    if {[[$load getMTerm] getName] ne "D"} continue
    incr inputs
    if {[[[$load getInst] getBBox] yMax] > [$die yMin] + round($adc_band * $dbu)} {
      lappend far [[$load getInst] getName]
    }
  }
}
result adc_register [expr {$inputs > 0 && [llength $far] == 0}] \
  "$inputs ADC input flops, above the south band: [llength $far] [lrange $far 0 2]"

# ============================================================================
# Keep-outs and utilization
# ============================================================================

set intruders 0
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlap $rect $keepout]} {
      incr intruders
      break
    }
  }
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}
result keepout [expr {$intruders == 0}] "$intruders cells inside SRAM halos"

set free [expr {double([$core getDX]) * [$core getDY]}]
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  set free [expr {$free - double($x2 - $x1) * ($y2 - $y1)}]
}
set used [expr {$cell_area / $free}]
result utilization [expr {abs($used - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of the core left by SRAMs and halos, target %.0f%% within %.0f point" \
    [expr {100 * $used}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# ============================================================================
# Pins
# ============================================================================

proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

set south_pins [list adc_valid]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  for {set bit 0} {$bit < $lane_width} {incr bit} {
    lappend south_pins "adc_data\[[expr {$lane * $lane_width + $bit}]\]"
  }
  lappend south_pins "adc_ovr\[$lane\]"
}

set misplaced {}
set previous -1
set out_of_order 0
foreach name $south_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (missing)"
    continue
  }
  set box [pin_box $bterm]
  if {[$box yMin] != [$die yMin]} {
    lappend misplaced $name
  }
  if {[$box xMin] <= $previous} {
    incr out_of_order
  }
  set previous [$box xMin]
}
result pins_south [expr {[llength $misplaced] == 0 && $out_of_order == 0}] \
  "[llength $south_pins] ADC pins, off the south edge: [llength $misplaced] [lrange $misplaced 0 4], out of lane order: $out_of_order"

set misplaced {}
set supply_faults 0
set high_layer [lindex [split $signal_layers -] 1]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
set layer_faults {}
set north 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $strap_layer || [$box yMax] != [$die yMax]} {
          incr supply_faults
        }
      }
    }
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $high_level} {
        lappend layer_faults $name
      }
    }
  }
  if {[lsearch -exact $south_pins $name] >= 0} continue
  if {[llength [$bterm getBPins]] == 0 || [[pin_box $bterm] yMax] != [$die yMax]} {
    lappend misplaced $name
  } else {
    incr north
  }
}
result pins_north [expr {[llength $misplaced] == 0}] \
  "$north pins on the north edge, elsewhere: [llength $misplaced] [lrange $misplaced 0 4]"
result supply_pins [expr {$supply_faults == 0}] "$supply_faults supply pin shapes off the north ends of the $strap_layer straps"

# ============================================================================
# Routing layers
# ============================================================================

result routing_setting [expr {$high_layer eq "Metal5"}] "signal layers $signal_layers"
# Signal wires are read from the DEF's own text, net by net
set stream  [open $env(DEF) r]
set section ""
set net_name ""
while {[gets $stream line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS)\s} $line -> section]} continue
  if {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section ne "NETS"} continue
  regexp {^\s*-\s+(\S+)} $line -> net_name
  if {[regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $high_level && [lsearch -exact $layer_faults $net_name] < 0} {
      lappend layer_faults $net_name
    }
  }
}
close $stream
result routing_layers [expr {[llength $layer_faults] == 0}] \
  "signal pins or wires above $high_layer: [llength $layer_faults] [lrange $layer_faults 0 4]"

# ============================================================================
# Scan chains
# ============================================================================

# Spare flops stand outside the chains, which the spare check proves, so
# they are counted apart. One that a chain passes makes the chain item fail.
set plain 0
set scan_count 0
set spare_count 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $scan_masters $master] >= 0} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    } else {
      incr scan_count
    }
  } elseif {[regexp {^sg13g2_(dfrbp|sdfbbp)} $master]} {
    incr plain
  }
}
result scan_flops [expr {$plain == 0 && $scan_count > 0}] "$scan_count scan flops and $spare_count spares, $plain plain flops"

# The next element of a chain is the scan data pin or scan output that a net
# reaches, through buffers and inverters that repair may have put in.
proc chain_next {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set pin    [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      set output NULL
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        set output [[$inst findITerm Y] getNet]
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return {}
}

set chains 0
set visited 0
set chain_faults {}
for {set c 0} {$c < $scan_chain_count} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$c\] unconnected"
    continue
  }
  set net    [$bterm getNet]
  set length 0
  set last   ""
  while {1} {
    set step [chain_next $net]
    if {[llength $step] == 0} {
      lappend chain_faults "chain $c breaks after $length flops"
      break
    }
    lassign $step kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$c\]"} {
        lappend chain_faults "chain $c ends on $item"
      } elseif {$last ne "" && [string match $sync_first_stage $last]} {
        lappend chain_faults "chain $c ends on synchronizer stage $last"
      } else {
        incr chains
      }
      break
    }
    incr length
    if {$length > $scan_count} {
      lappend chain_faults "chain $c loops"
      break
    }
    set last [$item getName]
    set net  [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $c stops at $last"
      break
    }
  }
  incr visited $length
  puts "  chain $c: $length flops, last $last"
}
result scan_chains [expr {$chains == $scan_chain_count && $visited == $scan_count}] \
  "$chains of $scan_chain_count chains from scan_in to scan_out, $visited of $scan_count flops [lrange $chain_faults 0 3]"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "FAIL floorplan_check: $failures checks failed"
  exit 1
}
puts "PASS floorplan_check: all checks passed"
exit 0
