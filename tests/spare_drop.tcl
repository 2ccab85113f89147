# ============================================================================
# spare_drop.tcl : copy of a layout with one spare group removed
# ============================================================================

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set x_mid [expr {([$die xMin] + [$die xMax]) / 2.0}]
set y_mid [expr {([$die yMin] + [$die yMax]) / 2.0}]

# The group nearest the middle of the die goes, since every cell around it
# is then farther than the reach from the groups that remain
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
if {[dict size $members] == 0} {
  utl::error FLW 95 "No spare group in $env(DEF)."
}
set nearest ""
foreach group [dict keys $members] {
  set box [[lindex [dict get $members $group] 0] getBBox]
  set distance [expr {hypot([$box xMin] - $x_mid, [$box yMin] - $y_mid)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $group [$box xMin] [$box yMin]]
  }
}
lassign $nearest distance group x y

set nets {}
foreach inst [dict get $members $group] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

write_def $env(DROPPED_DEF)
puts [format "Removed spare group %s at %.1f, %.1f um: %d cells." $group \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [dict get $members $group]]]
