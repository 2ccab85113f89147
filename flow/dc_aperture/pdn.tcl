# ============================================================================
# pdn.tcl : dc_aperture power grid
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -starts_with POWER

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 4 - $strap_width / 2}] \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary

# Narrow stacks keep most of Metal2 to Metal4 free for signals where the
# rails pass under the wide straps.
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns 4

# ============================================================================
# SRAM grid
# ============================================================================

define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary

add_pdn_stripe -grid sram -layer $mesh_layer -width $sram_mesh_width \
  -pitch $sram_mesh_pitch -offset [expr {$sram_mesh_pitch / 2}] \
  -spacing [expr {$sram_mesh_pitch / 2 - $sram_mesh_width}]

add_pdn_connect -grid sram -layers [list Metal4 $mesh_layer]
add_pdn_connect -grid sram -layers [list $mesh_layer $strap_layer]

pdngen

# ============================================================================
# Channel ties
# ============================================================================

# The straps over the SRAM column carry the SRAMs' current as well and sag
# further than their neighbours. The difference then flows along the few
# Metal1 rails that cross from the column into the logic, in the capture
# band above each SRAM, and overloaded one of them (71.9% of its limit in
# run W7). A pair of Metal5 ties across the partition, in the halo above
# each SRAM, joins every strap there instead. The grid generator cannot
# draw a single strap without its channel repair failing, so the ties are
# drawn here, with the same cut arrays as the SRAM mesh. Each tie lies on a
# rail of its own net (VDD on the odd rails from the core's edge), so that
# the rail stacks beneath it stay clear of the other net.
set tech    [ord::get_db_tech]
set strap   [$tech findLayer $strap_layer]
set mesh    [$tech findLayer $mesh_layer]
set tie_via [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
      set via [$wire getBlockVia]
      if {[$via getBottomLayer] ne $mesh || [$via getTopLayer] ne $strap} continue
      if {[$wire getDY] != round($sram_mesh_width * $dbu)} continue
      dict set tie_via $net_name $via
    }
  }
}

set core_low  [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set die_right [[$block getDieArea] xMax]
set half      [expr {round($tie_width * $dbu / 2)}]
foreach sram [block_instances] {
  set clear [expr {[[$sram getBBox] yMax] / double($dbu) + $tie_clearance - $core_low}]
  set rail  [expr {int(ceil($clear / $row_height))}]
  if {$rail % 2 == 0} {
    incr rail
  }
  foreach net_name {VDD VSS} offset [list 0 $row_height] {
    set net    [$block findNet $net_name]
    set swire  [lindex [$net getSWires] 0]
    set center [expr {round(($core_low + $rail * $row_height + $offset) * $dbu)}]
    odb::dbSBox_create $swire $mesh 0 [expr {$center - $half}] $die_right [expr {$center + $half}] STRIPE
    set straps {}
    set joined {}
    foreach other [$net getSWires] {
      foreach wire [$other getWires] {
        if {[$wire yMin] > $center + $half || [$wire yMax] < $center - $half} continue
        if {![$wire isVia] && [$wire getTechLayer] eq $strap} {
          lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
        } elseif {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [[$wire getBlockVia] getTopLayer] eq $strap} {
          lappend joined [expr {([$wire xMin] + [$wire xMax]) / 2}]
        }
      }
    }
    # A rail stack may already stand at a crossing
    foreach x [lsort -unique -integer $straps] {
      set taken 0
      foreach other $joined {
        if {abs($other - $x) < round($strap_width * $dbu / 2)} { set taken 1 }
      }
      if {!$taken} {
        odb::dbSBox_create $swire [dict get $tie_via $net_name] $x $center STRIPE
      }
    }
  }
}

# ============================================================================
# North band
# ============================================================================

# The port buffers stand in the rows along the north edge, under the pins,
# and draw more current per length of rail than any other rows. A stack's
# cuts (about 20 ohm from Metal1 to Metal5) weigh more than the 40 um of
# Metal1 rail between two stacks of one net (about 12 ohm), so the current
# of a crowded stretch runs along the rail to several stacks. On every rail
# of the top rows, a stack from Metal1 to Metal5 under each strap of the
# other net halves the distance between stacks, and a Metal5 tie along the
# rail joins those stacks to the rail's own. A tie 1 um wide leaves most of
# the band's Metal5 tracks to the signals.
set metal1    [$tech findLayer Metal1]
set die_top_band [[$block getDieArea] yMax]
set band_low  [expr {$die_top_band - round($north_band_rows * $row_height * $dbu)}]
set tie_half  [expr {round($north_tie_width * $dbu / 2)}]
set die_left  [[$block getDieArea] xMin]
set centres   [dict create VDD {} VSS {}]
set rails     [dict create VDD {} VSS {}]
set all_rails [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[$wire getTechLayer] eq $strap} {
        dict lappend centres $net_name [expr {([$wire xMin] + [$wire xMax]) / 2}]
      } elseif {[$wire getTechLayer] eq $metal1 && [$wire getWireShapeType] eq "FOLLOWPIN"} {
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        dict lappend all_rails $net_name $y
        if {$y >= $band_low && $y < $die_top_band} {
          dict lappend rails $net_name $y
        }
      }
    }
  }
  dict set centres   $net_name [lsort -unique -integer [dict get $centres $net_name]]
  dict set rails     $net_name [lsort -unique -integer [dict get $rails $net_name]]
  dict set all_rails $net_name [lsort -unique -integer [dict get $all_rails $net_name]]
}

# The rail stacks' own vias, one for each cut layer from Via1 to Via4: the
# vias of this net that stand on one of its rails under one of its straps
set stack_layers {Metal1 Metal2 Metal3 Metal4}
set stack_vias   [dict create]
foreach net_name {VDD VSS} {
  set counts [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
      set via [$wire getBlockVia]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni $stack_layers} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$x ni [dict get $centres $net_name] || $y ni [dict get $all_rails $net_name]} continue
      dict incr counts [list $bottom [$via getName]]
    }
  }
  foreach bottom $stack_layers {
    set best {}
    set most 0
    dict for {key count} $counts {
      if {[lindex $key 0] eq $bottom && $count > $most} {
        set best [lindex $key 1]
        set most $count
      }
    }
    if {$best eq {}} {
      utl::error FLW 170 "No rail stack of $net_name has a via on $bottom."
    }
    dict lappend stack_vias $net_name [$block findVia $best]
  }
}

foreach net_name {VDD VSS} other {VSS VDD} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set count 0
  foreach y [dict get $rails $net_name] {
    odb::dbSBox_create $swire $mesh $die_left [expr {$y - $tie_half}] $die_right [expr {$y + $tie_half}] STRIPE
    foreach x [dict get $centres $other] {
      foreach via [dict get $stack_vias $net_name] {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      incr count
    }
  }
  utl::info FLW 171 "North band: $net_name ties on [llength [dict get $rails $net_name]] rails, $count stacks."
}

# ============================================================================
# Strap ends
# ============================================================================

# The boundary extension leaves the VDD straps 0.63 um past the die's north
# edge. Cut them back to the edge, where the top joins them and the pins go.
set die_top [[$block getDieArea] yMax]
set layer   [[ord::get_db_tech] findLayer $strap_layer]
set overhang {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire yMax] <= $die_top} continue
      lappend overhang [list $swire $wire]
    }
  }
}
foreach item $overhang {
  lassign $item swire wire
  set shape [$wire getWireShapeType]
  set box   [list [$wire xMin] [$wire yMin] [$wire xMax] $die_top]
  odb::dbSBox_destroy $wire
  odb::dbSBox_create $swire $layer {*}$box $shape
}

# ============================================================================
# Supply pins
# ============================================================================

# Pins only at the north ends of the straps, so that an analysis of this
# level alone feeds the grid where the top does and counts the drop along
# the partition's height.
set length  [expr {int($supply_pin_length * $dbu)}]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire yMax] != $die_top} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [$wire xMin] [expr {$die_top - $length}] [$wire xMax] $die_top
      $pin setPlacementStatus FIRM
    }
  }
}
