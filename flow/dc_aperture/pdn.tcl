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
