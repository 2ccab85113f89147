# ============================================================================
# spare_check.tcl : spare groups, reach, ties and scan of a layout
# ============================================================================

# ============================================================================
# Limits
# ============================================================================

# Each group holds exactly one cell of each combinational kind below, at
# most one scan flop, and the tie cells that hold its inputs.
set kinds {
  inv   sg13g2_inv_*
  buf   sg13g2_buf_*
  nand  sg13g2_nand2_*
  nor   sg13g2_nor2_*
  aoi   sg13g2_a21oi_*
  oai   sg13g2_o21ai_*
  mux   sg13g2_mux2_*
}
set flop_kind   {flop sg13g2_sdfrbp_*}
set tie_kinds   {tielo sg13g2_tielo tiehi sg13g2_tiehi}

# At the top only the strip above the partitions counts, since the port
# buffers below them and the clock trunk beside them hold no logic that a
# change would touch.
set partition_master dc_aperture

# Largest distance from a placed cell to the nearest spare of each kind.
# Scan flops stand in fewer groups than the gates, so theirs is longer.
set reach_limit      100.0
set flop_reach_limit 160.0
set tie_fanout_limit 8

# A base layout has no used spare. An ECO'd one may use any, and the reach
# is then measured from the spares that are left.
set used_allowed [expr {[info exists env(SPARES_USED)] && $env(SPARES_USED) eq "any"}]

# ============================================================================
# Layout
# ============================================================================

set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc give_up {detail} {
  puts "FAIL spare_check: $detail"
  exit 1
}

set lefs [list $env(TECH_LEF) $env(CELL_LEF) $env(SRAM_LEF)]
if {[info exists env(APERTURE_LEF)] && $env(APERTURE_LEF) ne ""} {
  lappend lefs $env(APERTURE_LEF)
}
if {![info exists env(DEF)]} {
  give_up "no DEF given"
}
foreach file [concat $lefs [list $env(DEF)]] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $env(DEF)
} message]} {
  give_up "layout not read: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up "no placed instances in $env(DEF)"
}
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ============================================================================
# Groups
# ============================================================================

set all_kinds [concat $kinds $flop_kind $tie_kinds]
set groups    [dict create]
set spares    {}
set unread    {}
set wrong     {}
set cells     {}
set strip_bottom ""
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    if {[$master getName] eq $partition_master} {
      set top [[$inst getBBox] yMax]
      set strip_bottom [expr {$strip_bottom eq "" ? $top : max($strip_bottom, $top)}]
    }
    continue
  }
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set cell_area [expr {$cell_area + [master_area $inst]}]
  if {![string match spare_* $name]} {
    lappend cells $inst
    continue
  }
  set spare_area [expr {$spare_area + [master_area $inst]}]
  if {![regexp {^spare_(\d+)_([a-z]+)_(\d+)$} $name -> group kind number] || ![dict exists $all_kinds $kind]} {
    lappend unread $name
    continue
  }
  if {![string match [dict get $all_kinds $kind] [$master getName]]} {
    lappend wrong "$name [$master getName]"
  }
  if {![$inst isPlaced]} {
    lappend wrong "$name unplaced"
  }
  dict lappend groups $group [list $kind $inst]
  lappend spares [list $kind $inst]
}

if {[llength $spares] == 0} {
  give_up "no spare cells in $env(DEF)"
}

set off_mix {}
set flop_groups 0
foreach group [dict keys $groups] {
  set tally [dict create]
  foreach item [dict get $groups $group] {
    dict incr tally [lindex $item 0]
  }
  set faults {}
  foreach {kind pattern} $kinds {
    set count [expr {[dict exists $tally $kind] ? [dict get $tally $kind] : 0}]
    if {$count != 1} {
      lappend faults "$count $kind"
    }
  }
  set flops [expr {[dict exists $tally flop] ? [dict get $tally flop] : 0}]
  if {$flops > 1} {
    lappend faults "$flops flops"
  }
  if {$flops == 1} {
    incr flop_groups
  }
  set ties 0
  foreach {kind pattern} $tie_kinds {
    if {[dict exists $tally $kind]} {
      incr ties [dict get $tally $kind]
    }
  }
  if {$ties == 0} {
    lappend faults "no tie cell"
  }
  if {[llength $faults]} {
    lappend off_mix "group $group: [join $faults {, }]"
  }
}

set group_count [dict size $groups]
result spare_names [expr {[llength $unread] == 0 && [llength $wrong] == 0}] \
  "[llength $spares] spare cells read, names not read: [llength $unread] [lrange $unread 0 3], wrong master or unplaced: [llength $wrong] [lrange $wrong 0 3]"
result spare_mix [expr {[llength $off_mix] == 0}] \
  [format "%d groups, each with [join [dict keys $kinds] {, }] and its ties, %d with a scan flop, %.0f um2 in all (%.2f%% of %.0f um2 of cells); off the mix: %d %s" \
    $group_count $flop_groups $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area [llength $off_mix] [lrange $off_mix 0 2]]

# ============================================================================
# Use
# ============================================================================

proc tie_level {net} {
  if {[$net getSigType] eq "POWER"} {
    return high
  }
  if {[$net getSigType] eq "GROUND"} {
    return low
  }
  set level ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    switch -glob [[[$iterm getInst] getMaster] getName] {
      sg13g2_tiehi { set level high }
      sg13g2_tielo { set level low }
      default      { return logic }
    }
  }
  return $level
}

# A spare is used once its output drives a load or logic drives one of its
# inputs in place of a tie
set used [dict create]
foreach item $spares {
  lassign $item kind inst
  if {[dict exists $tie_kinds $kind]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal] && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      dict set used [$inst getName] $kind
    } elseif {[$iterm isInputSignal] && [tie_level $net] eq "logic"} {
      dict set used [$inst getName] $kind
    }
  }
}

set used_groups 0
foreach group [lsort -integer [dict keys $groups]] {
  set taken {}
  set left  {}
  foreach item [dict get $groups $group] {
    lassign $item kind inst
    if {[dict exists $tie_kinds $kind]} continue
    if {[dict exists $used [$inst getName]]} {
      lappend taken "$kind ([$inst getName])"
    } else {
      lappend left $kind
    }
  }
  if {[llength $taken]} {
    incr used_groups
    puts "SPARES group $group: used [join $taken {, }]; left [expr {[llength $left] ? [join $left {, }] : {none}}]"
  }
}

set free_count [dict create]
set used_count [dict create]
foreach {kind pattern} [concat $kinds $flop_kind] {
  dict set free_count $kind 0
  dict set used_count $kind 0
}
foreach item $spares {
  lassign $item kind inst
  if {![dict exists $free_count $kind]} continue
  if {[dict exists $used [$inst getName]]} {
    dict incr used_count $kind
  } else {
    dict incr free_count $kind
  }
}
set tally {}
foreach kind [dict keys $free_count] {
  lappend tally "$kind [dict get $used_count $kind]/[dict get $free_count $kind]"
}
result spare_use [expr {$used_allowed || [dict size $used] == 0}] \
  [format "%d spares used in %d of %d groups%s; used/left by kind: %s" \
    [dict size $used] $used_groups $group_count [expr {$used_allowed ? "" : ", none allowed on a base layout"}] \
    [join $tally {, }]]

# ============================================================================
# Reach
# ============================================================================

# Every placed cell but fill and the spares counts, and only the spares
# that are left can serve the next change
set measured {}
set skipped  0
foreach inst $cells {
  lassign [centre $inst] x y
  if {$strip_bottom ne "" && $y < $strip_bottom} {
    incr skipped
    continue
  }
  lappend measured [list $x $y [$inst getName]]
}
if {[llength $measured] == 0} {
  give_up "no placed standard cells to measure"
}

foreach {kind pattern} [concat $kinds $flop_kind] {
  set points {}
  foreach item $spares {
    if {[lindex $item 0] eq $kind && ![dict exists $used [[lindex $item 1] getName]]} {
      lappend points [centre [lindex $item 1]]
    }
  }
  set limit [expr {$kind eq "flop" ? $flop_reach_limit : $reach_limit}]
  if {[llength $points] == 0} {
    result reach_$kind 0 "no free spare $kind"
    continue
  }
  set worst 0.0
  set worst_cell ""
  foreach cell $measured {
    lassign $cell x y name
    set nearest ""
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  set worst [expr {$worst / $dbu}]
  set detail [format "%.1f um from %s to the nearest of %d free, %d used, limit %.0f um, %d cells measured%s" \
    $worst $worst_cell [llength $points] [dict get $used_count $kind] $limit [llength $measured] \
    [expr {$skipped ? ", $skipped below the strip left out" : ""}]]

  # The reach is a rule of the base layout's placement. An ECO that takes
  # the nearest spares leaves a wider gap of their kind around its logic,
  # so on an ECO'd layout a kind with used spares is reported, not judged,
  # and every other kind keeps its limit.
  if {$used_allowed && [dict get $used_count $kind] > 0} {
    puts "NOTE reach_$kind: $detail, reported only, since spares of this kind are used"
  } else {
    result reach_$kind [expr {$worst <= $limit}] $detail
  }
}

# ============================================================================
# Inputs
# ============================================================================

# Logic may drive the inputs of a used spare, and a used flop takes its
# reset from the design, but no input of any spare floats
set inputs    0
set floating  {}
set resets    0
set reset_low {}
set tie_nets  [dict create]
foreach item $spares {
  lassign $item kind inst
  if {[dict exists $tie_kinds $kind]} continue
  set free [expr {![dict exists $used [$inst getName]]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    incr inputs
    if {$net eq "NULL"} {
      lappend floating $pin
      continue
    }
    set level [tie_level $net]
    if {$level eq ""} {
      lappend floating $pin
    }
    if {$level ne "logic" && [$net getSigType] ni {POWER GROUND}} {
      dict set tie_nets [$net getName] $net
    }
    if {$free && [[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
      if {$level ne "high"} {
        lappend reset_low $pin
      }
    }
  }
}

# Tie nets drive spares alone, so that a change to one group leaves every
# other net as it is
set crowded {}
set shared  {}
foreach name [dict keys $tie_nets] {
  set net   [dict get $tie_nets $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend shared $name
    }
  }
  if {$loads > $tie_fanout_limit} {
    lappend crowded "$name $loads"
  }
}
set shared [lsort -unique $shared]

result spare_inputs_tied [expr {[llength $floating] == 0 && [llength $reset_low] == 0 &&
                                [llength $crowded] == 0 && [llength $shared] == 0 && $inputs > 0}] \
  "$inputs inputs; floating [llength $floating] [lrange $floating 0 2], resets of free flops held active [llength $reset_low] of $resets; [dict size $tie_nets] tie nets, over $tie_fanout_limit loads [llength $crowded] [lrange $crowded 0 2], shared with other logic [llength $shared] [lrange $shared 0 2]"

# ============================================================================
# Scan
# ============================================================================

# Chains are followed from the scan inputs, and at the top from the
# partitions' scan outputs, through buffers, inverters and delay cells to
# each scan data pin, then on from that flop's output.
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set sources [llength $pending]
set seen    [dict create]
set chained [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set next   NULL
    if {$pin eq "SCD"} {
      dict set chained [$inst getName] $inst
      set next [[$inst findITerm Q] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set next [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set next [[$inst findITerm Y] getNet]
    }
    if {$next ne "NULL"} {
      lappend pending $next
    }
  }
}

# A used flop may join a chain. A free one stays out, with its scan enable
# tied low.
set in_chain   {}
set flops      0
set enabled    {}
set used_flops 0
set used_chain 0
foreach item $spares {
  lassign $item kind inst
  if {$kind ne "flop"} continue
  if {[dict exists $used [$inst getName]]} {
    incr used_flops
    if {[dict exists $chained [$inst getName]]} {
      incr used_chain
    }
    continue
  }
  incr flops
  if {[dict exists $chained [$inst getName]]} {
    lappend in_chain [$inst getName]
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [tie_level $enable] ne "low"} {
    lappend enabled [$inst getName]
  }
}
result spare_scan [expr {$sources > 0 && [dict size $chained] > 0 && [llength $in_chain] == 0 && [llength $enabled] == 0}] \
  "[dict size $chained] flops in the chains from $sources scan sources; free spare flops in a chain: [llength $in_chain] of $flops [lrange $in_chain 0 2], scan enable not tied low: [llength $enabled]; used flops in a chain: $used_chain of $used_flops"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "FAIL spare_check: $failures checks failed"
  exit 1
}
puts "PASS spare_check: all checks passed"
exit 0
