# ============================================================================
# spare_drop.tcl : copy of a layout with one spare group removed
# ============================================================================

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The group farthest from its nearest neighbour goes, since the cells
# around it are then farther than the reach from the groups that remain. The
# group nearest the die's middle served once, but on release 1.4's partition
# it stands beside the SRAM column with other groups close by.
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
if {[dict size $members] < 2} {
  utl::error FLW 95 "Fewer than two spare groups in $env(DEF)."
}
set points [dict create]
foreach group [dict keys $members] {
  set box [[lindex [dict get $members $group] 0] getBBox]
  dict set points $group [list [$box xMin] [$box yMin]]
}
set nearest ""
dict for {group point} $points {
  lassign $point x y
  set closest Inf
  dict for {other place} $points {
    if {$other eq $group} continue
    set closest [expr {min($closest, hypot([lindex $place 0] - $x, [lindex $place 1] - $y))}]
  }
  if {$nearest eq "" || $closest > [lindex $nearest 0]} {
    set nearest [list $closest $group $x $y]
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
puts [format "Removed spare group %s at %.1f, %.1f um, %.1f um from the nearest other: %d cells." $group \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}] \
  [llength [dict get $members $group]]]
