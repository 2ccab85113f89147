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
