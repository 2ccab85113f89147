# ============================================================================
# port_timing.tcl : top's port slack, flat or on its Liberty view
# ============================================================================

set view        $env(PORT_VIEW)
set corner      $env(CORNER)
set handoff_dir $env(HANDOFF_DIR)
set port_dir    $env(PORT_DIR)
set table       $port_dir/ports_${view}_$corner.txt

set cell_libs [dict create slow $env(SLOW_LIB)      typ $env(TYP_LIB)      fast $env(FAST_LIB)]
set sram_libs [dict create slow $env(SRAM_SLOW_LIB) typ $env(SRAM_TYP_LIB) fast $env(SRAM_FAST_LIB)]

# ============================================================================
# Design
# ============================================================================

read_liberty [dict get $cell_libs $corner]

if {$view eq "flat"} {

  # Both levels from the hand-off netlist and parasitics, as flat timing
  # reads them
  read_liberty [dict get $sram_libs $corner]
  read_verilog $handoff_dir/maar_dc/maar_dc.v
  link_design -hier maar_dc

  set partitions [get_cells * -filter "ref_name == dc_aperture"]
  if {![llength $partitions]} {
    puts "FAIL ports: no dc_aperture instance in the hand-off netlist"
    exit 1
  }

  read_spef $handoff_dir/maar_dc/maar_dc_$corner.spef
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $handoff_dir/dc_aperture/dc_aperture_$corner.spef
  }
  puts "Read the partition's parasitics under [llength $partitions] instances"

} elseif {$view eq "liberty"} {

  # A wrapper with the view's ports, bus by bus, holds one instance of it
  read_liberty $handoff_dir/maar_dc/maar_dc_$corner.lib

  set widths     [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects [get_lib_cells */maar_dc]] {
    set name  [get_name $pin]
    set width 0
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
      set width [expr {$index + 1}]
    }
    if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
      dict set widths $name $width
    }
    dict set directions $name [get_property $pin direction]
  }

  set wrapper $port_dir/maar_dc_view_$corner.v
  set stream  [open $wrapper w]
  puts $stream "module maar_dc_view ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stream "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
  puts $stream "  maar_dc u_maar_dc ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  read_verilog $wrapper
  link_design maar_dc_view

} else {
  puts "FAIL ports: PORT_VIEW is $view, not flat or liberty"
  exit 1
}

# ============================================================================
# Constraints
# ============================================================================

# The view has no registers to take a mean clock arrival from, so in both
# sessions the port delays count from the clock edge at the clock port.
set clock_tree_built 0
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Slack at each port
# ============================================================================

# Clock ports are left out, since their slack is that of the paths that
# they launch.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]

set stream [open $table w]
set count  0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  puts $stream [format "%-20s %-6s %s %s" $port [get_property $object direction] \
    [get_property $object slack_max] [get_property $object slack_min]]
  incr count
}
close $stream

if {$count == 0} {
  puts "FAIL ports: no port timed in the $view view"
  exit 1
}
puts "Timed $count ports in the $view view at the $corner corner"

if {$view eq "flat"} {
  exit 0
}

# ============================================================================
# Liberty view against flat timing
# ============================================================================

proc read_table {path} {
  set slacks [dict create]
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4} {
      puts "FAIL ports: unparsed line in $path: $line"
      exit 1
    }
    lassign $line port direction setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $stream
  return $slacks
}

# Ports group by bus, with the four apertures' ADC buses taken together
proc port_group {port} {
  regsub {\[\d+\]$} $port {} group
  regsub {^adc\d_} $group {adc*_} group
  return $group
}

proc slack_text {value} {
  if {$value eq "INF"} {
    return "untimed"
  }
  return [format %+.3f $value]
}

set flat    [read_table $port_dir/ports_flat_$corner.txt]
set liberty [read_table $table]

if {[lsort [dict keys $flat]] ne [lsort [dict keys $liberty]]} {
  puts "FAIL ports: the views have different ports"
  exit 1
}

# Worst slack of each group and check in either view, and the largest
# difference between them
proc keep {name key value compare} {
  upvar $name figures
  if {![dict exists $figures $key] || [tcl::mathop::$compare $value [dict get $figures $key]]} {
    dict set figures $key $value
  }
}

proc figure {figures key} {
  if {![dict exists $figures $key]} {
    return "untimed"
  }
  return [format %+.3f [dict get $figures $key]]
}

set counts     [dict create]
set worst_flat [dict create]
set worst_view [dict create]
set largest    [dict create]
set rows       {}
set unlike     {}
dict for {port slacks} $flat {
  set group [port_group $port]
  dict incr counts $group
  foreach check {setup hold} reference $slacks measured [dict get $liberty $port] {
    if {$reference eq "INF" || $measured eq "INF"} {
      if {$reference ne $measured} {
        lappend unlike "$port $check: flat [slack_text $reference], view [slack_text $measured]"
      }
      continue
    }
    set difference [expr {$measured - $reference}]
    lappend rows [list [expr {abs($difference)}] $port $check $reference $measured]
    keep worst_flat [list $group $check] $reference <
    keep worst_view [list $group $check] $measured <
    keep largest    [list $group $check] [expr {abs($difference)}] >
  }
}

if {![llength $rows]} {
  puts "FAIL ports: no port is timed in both views"
  exit 1
}

puts ""
puts "Worst port slack in ns, $corner corner, Liberty view against flat timing"
puts [format "%-16s %5s  %10s %10s %8s  %10s %10s %8s" Group Ports \
  "Setup flat" "Setup view" "Diff" "Hold flat" "Hold view" "Diff"]
dict for {group count} $counts {
  set line [format "%-16s %5d" $group $count]
  foreach check {setup hold} {
    set key  [list $group $check]
    set diff "-"
    if {[dict exists $largest $key]} {
      set diff [format %.3f [dict get $largest $key]]
    }
    append line [format "  %10s %10s %8s" [figure $worst_flat $key] [figure $worst_view $key] $diff]
  }
  puts $line
}

puts ""
puts "Largest differences"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  lassign $row size port check reference measured
  puts [format "  %-20s %-5s flat %+.3f  view %+.3f  difference %+.3f" $port $check \
    $reference $measured [expr {$measured - $reference}]]
}
foreach line $unlike {
  puts "  $line"
}

lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] size port check
puts ""
puts [format "PORTS %s: %d ports, largest difference %.3f ns (%s %s), %d timed in one view only" \
  $corner [dict size $flat] $size $port $check [llength $unlike]]
