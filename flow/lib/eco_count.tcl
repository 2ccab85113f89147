# ============================================================================
# eco_count.tcl : spares that a patch takes, by kind and reach
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/lib/eco_spares.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/eco_settings.tcl

set clock_tree_built 1
load_eco_step 0_start

set patch_dir $env(PATCH_DIR)
lassign [eco::read_ports $patch_dir/patch.ports] inputs outputs
lassign [eco::read_spare_netlist $patch_dir/spares.v] cells assigns
set spares [eco::spare_inventory]
set failures {}

# ============================================================================
# Kinds
# ============================================================================

set needed {}
dict for {name item} $cells {
  set kind [eco::spare_kind [lindex $item 0]]
  if {$kind eq ""} {
    lappend failures "kind: $name is a [lindex $item 0], which no spare is"
    set kind [lindex $item 0]
  }
  dict incr needed $kind
}
set free {}
dict for {name item} $spares {
  if {[lindex $item 3]} {
    dict incr free [lindex $item 0]
  }
}
set kinds [lsort -unique [concat [dict keys $needed] [lmap {kind cell} $spare_kinds {set kind}] flop]]
foreach kind $kinds {
  set count [eco::dict_value $needed $kind]
  set have  [eco::dict_value $free $kind]
  if {$count ne "" && $count > ($have eq "" ? 0 : $have)} {
    lappend failures "count: $count $kind cells, $have free"
  }
}
dict for {port value} $assigns {
  if {[regexp {^[0-9]+'b} $value]} {
    lappend failures "kind: $port is the constant $value, which takes a tie cell"
  }
}

# ============================================================================
# Binding
# ============================================================================

set rows {}
if {[llength $failures] == 0} {
  set rows [eco::bind_spares $cells $outputs $spares]
  foreach row $rows {
    lassign $row name kind spare distance far in_reach
    set reach [expr {$kind eq "flop" ? $eco_flop_reach : $eco_gate_reach}]
    if {$spare eq "" || $distance > $reach} {
      lappend failures [format "reach: %s (%s) lies %.1f um from its loads, reach %.0f um" $name $kind $distance $reach]
    }
  }
}

# ============================================================================
# Record
# ============================================================================

set record [open $patch_dir/count.txt w]
puts $record "Patch cells by kind, against the free spares of each kind:"
puts $record [format "  %-6s %6s %6s %6s" kind cells free left]
foreach kind $kinds {
  set count [eco::dict_value $needed $kind]
  set have  [eco::dict_value $free $kind]
  set count [expr {$count eq "" ? 0 : $count}]
  set have  [expr {$have eq "" ? 0 : $have}]
  puts $record [format "  %-6s %6d %6d %6d" $kind $count $have [expr {$have - $count}]]
}
puts $record [format "  %-6s %6d" total [dict size $cells]]
puts $record ""
puts $record "Spare of each cell, the nearest free one of its kind to the centroid of the pins"
puts $record "that the cell drives; distance to that centroid and to the farthest pin (um):"
puts $record [format "  %-10s %-5s %-22s %9s %9s %9s" cell kind spare distance farthest in_reach]
foreach row $rows {
  lassign $row name kind spare distance far in_reach
  puts $record [format "  %-10s %-5s %-22s %9.1f %9.1f %9d" $name $kind $spare $distance $far $in_reach]
}
puts $record ""
puts $record [format "%-22s%d, and %d patch outputs wired straight to a start net" "start nets read:" \
  [dict size $inputs] [dict size $assigns]]
foreach line $failures {
  puts $record "FAIL $line"
}
close $record

set stream [open $patch_dir/binding.txt w]
foreach row $rows {
  puts $stream [list bind [lindex $row 0] [lindex $row 2]]
}
close $stream

foreach line $failures {
  puts "FAIL eco-count $level: $line"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS eco-count $level: [dict size $cells] patch cells on free spares within reach"
