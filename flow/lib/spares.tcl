# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

# The level's setup gives spare_reach, spare_flop_reach, spare_shift,
# spare_kinds, spare_flop and spare_tie_fanout. Every cell is named
# spare_<group>_<kind>_<n>, which the spare check reads back.

# ============================================================================
# Tiles
# ============================================================================

# Columns and rows of the fewest tiles over a region whose half diagonal
# stays within the reach, so that a group at each tile's centre lies within
# the reach of every point of its tile.
proc spare_tiles {width height reach} {
  set best ""
  set most [expr {int(ceil($width / $reach)) + 1}]
  for {set cols 1} {$cols <= $most} {incr cols} {
    set pitch_x [expr {double($width) / $cols}]
    if {$pitch_x >= 2 * $reach} continue
    set pitch_y [expr {sqrt(4.0 * $reach * $reach - $pitch_x * $pitch_x)}]
    set rows    [expr {int(ceil($height / $pitch_y - 1e-9))}]
    if {$best eq "" || $cols * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $cols $rows]
    }
  }
  return $best
}

# Rows whose centre line lies in the region, clipped to it, as
# {x_low x_high y_centre y_low orient x_origin}
proc spare_rows {region} {
  lassign $region x0 y0 x1 y1
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box    [$row getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre < $y0 || $centre >= $y1} continue
    set low  [expr {max([$box xMin], $x0)}]
    set high [expr {min([$box xMax], $x1)}]
    if {$high <= $low} continue
    lappend rows [list $low $high $centre [$box yMin] [$row getOrient] [$box xMin]]
  }
  return [lsort -integer -index 2 $rows]
}

# Point on the rows of a box nearest to a given point, or "" where the box
# holds no row
proc nearest_row_point {rows box x y} {
  lassign $box x0 y0 x1 y1
  set best ""
  foreach row $rows {
    lassign $row low high centre
    if {$centre < $y0 || $centre >= $y1} continue
    set low  [expr {max($low, $x0)}]
    set high [expr {min($high, $x1)}]
    if {$high <= $low} continue
    set px [expr {min(max($x, $low), $high)}]
    set distance [expr {hypot($px - $x, $centre - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $row]
    }
  }
  return $best
}

# ============================================================================
# Group points
# ============================================================================

# Placed cell area in square bins of the given size, keyed by bin
proc cell_density {bin} {
  set density [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isBlock]} continue
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict incr density $key [expr {[$master getWidth] * [$master getHeight]}]
  }
  return [list $bin $density]
}

# Point within a shift of a row point where the cells that global placement
# left around it cover least area, so that the FIRM group displaces the
# fewest cells. The nearer point wins a tie.
proc sparse_point {rows density x y shift site} {
  lassign $density bin cells
  set best ""
  foreach row $rows {
    lassign $row low high centre
    if {abs($centre - $y) > $shift} continue
    for {set dx [expr {-$shift}]} {$dx <= $shift} {incr dx $site} {
      set px [expr {round($x + $dx)}]
      if {$px < $low || $px > $high} continue
      set covered 0
      for {set bx [expr {($px - 2 * $bin) / $bin}]} {$bx <= ($px + 2 * $bin) / $bin} {incr bx} {
        for {set by [expr {($centre - $bin) / $bin}]} {$by <= ($centre + $bin) / $bin} {incr by} {
          if {[dict exists $cells [list $bx $by]]} {
            incr covered [dict get $cells [list $bx $by]]
          }
        }
      }
      set distance [expr {hypot($px - $x, $centre - $y)}]
      if {$best eq "" || $covered < [lindex $best 0] ||
          ($covered == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $covered $distance $px $row]
      }
    }
  }
  return [lrange $best 2 3]
}

# ============================================================================
# Groups
# ============================================================================

# Each tile with rows gets a group at the row point nearest its centre.
# Scan flops go to fewer groups: the row point farthest from any flop so far
# gives one to its nearest group, until every point lies within
# spare_flop_reach of one.
proc place_spare_groups {region} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign $region x0 y0 x1 y1

  set rows  [spare_rows $region]
  set reach [expr {$::spare_reach * $dbu}]
  lassign [spare_tiles [expr {$x1 - $x0}] [expr {$y1 - $y0}] $reach] cols tile_rows
  set pitch_x [expr {double($x1 - $x0) / $cols}]
  set pitch_y [expr {double($y1 - $y0) / $tile_rows}]
  utl::info FLW 90 [format "Spare tiles: %d x %d of %.2f x %.2f um, half diagonal %.1f um." \
    $cols $tile_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
    [expr {hypot($pitch_x, $pitch_y) / 2 / $dbu}]]

  set density [cell_density [expr {5 * $dbu}]]
  set groups {}
  for {set r 0} {$r < $tile_rows} {incr r} {
    for {set c 0} {$c < $cols} {incr c} {
      set box [list [expr {round($x0 + $c * $pitch_x)}] [expr {round($y0 + $r * $pitch_y)}] \
                    [expr {round($x0 + ($c + 1) * $pitch_x)}] [expr {round($y0 + ($r + 1) * $pitch_y)}]]
      set point [nearest_row_point $rows $box [expr {$x0 + ($c + 0.5) * $pitch_x}] [expr {$y0 + ($r + 0.5) * $pitch_y}]]
      if {$point eq ""} continue
      set point [sparse_point $rows $density [lindex $point 1] [lindex $point 2 2] [expr {round($::spare_shift * $dbu)}] $site]
      # Where a macro leaves two tiles rows only at their common edge, both
      # find the same point: the first group serves both, and its lines
      # would otherwise overlap the second's
      set shared ""
      foreach group $groups {
        if {abs([lindex $group 2] - [lindex $point 0]) < 40 * $dbu &&
            abs([lindex $group 3 2] - [lindex $point 1 2]) < 20 * $dbu} {
          set shared $group
        }
      }
      if {$shared ne ""} {
        utl::info FLW 94 [format "Spare tile %d,%d shares the group of tile %d,%d at %.2f, %.2f um." \
          $c $r [lindex $shared 0] [lindex $shared 1] [expr {[lindex $point 0] / double($dbu)}] \
          [expr {[lindex $point 1 2] / double($dbu)}]]
        continue
      }
      lappend groups [list $c $r {*}$point 0]
    }
  }

  # Scan flops
  set points     [row_points $rows [expr {10 * $dbu}]]
  set flop_reach [expr {$::spare_flop_reach * $dbu}]
  set distances  [lrepeat [llength $points] Inf]
  while {1} {
    set far   -1
    set worst 0.0
    set p     0
    foreach distance $distances {
      if {$distance > $worst} {
        set worst $distance
        set far   $p
      }
      incr p
    }
    if {$worst <= $flop_reach} break
    lassign [lindex $points $far] x y
    set nearest ""
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[lindex $groups $i 4]} continue
      set distance [expr {hypot([lindex $groups $i 2] - $x, [lindex $groups $i 3 2] - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $i]
      }
    }
    if {$nearest eq ""} {
      utl::warn FLW 93 [format "Every group holds a scan flop, and a row point lies %.1f um from one." [expr {$worst / $dbu}]]
      break
    }
    set chosen [lindex $nearest 1]
    lset groups $chosen 4 1
    set gx [lindex $groups $chosen 2]
    set gy [lindex $groups $chosen 3 2]
    set updated {}
    foreach point $points distance $distances {
      lappend updated [expr {min($distance, hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy))}]
    }
    set distances $updated
  }

  set number 0
  set cells  {}
  set nets   {}
  foreach group $groups {
    lassign $group c r x row flop
    lassign [spare_group $number $x $row $rows $flop $site] group_cells group_nets
    lappend cells {*}$group_cells
    lappend nets  {*}$group_nets
    incr number
  }

  # The flops are left without dont_touch, since the tree builder stops on a
  # flop that has it.
  set held [lmap inst $cells {expr {[[$inst getMaster] isSequential] ? [continue] : [$inst getName]}}]
  set_dont_touch [get_cells $held]
  set_dont_touch [get_nets [lmap net $nets {$net getName}]]

  set area 0.0
  set flops 0
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
  }
  utl::info FLW 91 [format "%d spare groups, %d with a scan flop: %d cells, %.0f um2." \
    [llength $groups] $flops [llength $cells] $area]
  report_spare_reach $rows $groups $dbu
}

# One group's cells, each tied and left unconnected at its outputs: the
# gates and ties in the group's row and the nearest other, the flop in a
# third, so that every kind stands within a few microns of the group's point
proc spare_group {number x row rows flop site} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set items $::spare_kinds
  if {$flop} {
    lappend items flop $::spare_flop
  }
  set cells  {}
  set inputs {}
  set count  [dict create]
  foreach {kind master} $items {
    set n [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$n + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_${kind}_$n]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }

  # The flop's reset is tied high, and that tie takes other inputs up to its
  # fanout limit. The rest are tied low, spare_tie_fanout to a tie cell.
  set high {}
  set low  {}
  foreach iterm $inputs {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend high $iterm
    } else {
      lappend low $iterm
    }
  }
  set ties {}
  if {[llength $high] > 0} {
    while {[llength $high] < $::spare_tie_fanout && [llength $low] > 0} {
      set low [lassign $low iterm]
      lappend high $iterm
    }
    lappend ties [list tiehi sg13g2_tiehi L_HI high $high]
  }
  for {set k 0} {$k < [llength $low]} {incr k $::spare_tie_fanout} {
    lappend ties [list tielo sg13g2_tielo L_LO low [lrange $low $k [expr {$k + $::spare_tie_fanout - 1}]]]
  }
  set nets {}
  foreach tie $ties {
    lassign $tie kind master pin level loads
    set n    [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$n + 1}]
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_${kind}_$n]
    set net  [odb::dbNet_create $block spare_${number}_${level}_$n]
    [$inst findITerm $pin] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    lappend cells $inst
    lappend nets $net
  }

  # Lines: gates and ties share two, the narrower taking each cell in turn
  set lines  [list {} {} {}]
  set widths [list 0 0 0]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {[[$inst getMaster] isSequential]} {
      set line 2
    } else {
      set line [expr {[lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
    }
    lset lines $line [concat [lindex $lines $line] [list $inst]]
    lset widths $line [expr {[lindex $widths $line] + $width}]
  }

  # Rows: the group's own, then the nearest others that span the point
  # within three row heights of it, so that a group beside a macro's halo
  # never reaches across it into another tile's group. Lines that find no
  # row of their own join the last one.
  set row_height [expr {[lindex $row 2] - [lindex $row 3]}]
  set others {}
  foreach other $rows {
    lassign $other low high centre
    if {$centre == [lindex $row 2] || $low > $x || $x > $high} continue
    if {abs($centre - [lindex $row 2]) > 6 * $row_height} continue
    lappend others [list [expr {abs($centre - [lindex $row 2])}] $other]
  }
  set line_rows [list $row]
  foreach item [lrange [lsort -integer -index 0 $others] 0 1] {
    lappend line_rows [lindex $item 1]
  }
  set used [expr {[llength $line_rows] - 1}]
  for {set line [llength $line_rows]} {$line < 3} {incr line} {
    lset lines $used [concat [lindex $lines $used] [lindex $lines $line]]
    lset widths $used [expr {[lindex $widths $used] + [lindex $widths $line]}]
  }

  # The spares stand FIRM where they are put, so that legalization moves the
  # other cells around them and not the groups away from their points.
  set placed {}
  foreach line [lrange $lines 0 $used] width [lrange $widths 0 $used] line_row $line_rows {
    lassign $line_row low high centre y_low orient origin
    set start [expr {$origin + round(($x - $width / 2.0 - $origin) / $site) * $site}]
    while {$start + $width > $high} {
      incr start -$site
    }
    while {$start < $low} {
      incr start $site
    }
    foreach inst $line {
      $inst setOrient $orient
      $inst setLocation $start $y_low
      $inst setPlacementStatus FIRM
      incr start [[$inst getMaster] getWidth]
      lappend placed $inst
    }
  }
  return [list $placed $nets]
}

# ============================================================================
# Reach
# ============================================================================

# Points along the centre line of each row, a step apart
proc row_points {rows step} {
  set points {}
  foreach row $rows {
    lassign $row low high y
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
      lappend points [list $x $y]
    }
  }
  return $points
}

# Largest distance from a point of the rows to the nearest group, and to the
# nearest group with a flop, sampled every 5 um along each row
proc report_spare_reach {rows groups dbu} {
  set all_worst 0.0
  set flop_worst 0.0
  foreach point [row_points $rows [expr {5 * $dbu}]] {
    lassign $point x y
    set all  ""
    set flop ""
    foreach group $groups {
      set distance [expr {hypot([lindex $group 2] - $x, [lindex $group 3 2] - $y)}]
      if {$all eq "" || $distance < $all} {
        set all $distance
      }
      if {[lindex $group 4] && ($flop eq "" || $distance < $flop)} {
        set flop $distance
      }
    }
    set all_worst [expr {max($all_worst, $all)}]
    if {$flop ne ""} {
      set flop_worst [expr {max($flop_worst, $flop)}]
    }
  }
  utl::info FLW 92 [format "Spare reach over the rows: %.1f um to a group, %.1f um to a scan flop." \
    [expr {$all_worst / $dbu}] [expr {$flop_worst / $dbu}]]
}
