# ============================================================================
# pdn.tcl : maar_dc power grid, partition joints and supply taps
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/maar_dc/setup.tcl

load_level 2_1_floorplan

set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set dbu       [$block getDbUnitsPerMicron]
set apertures [block_instances]

set die_width       [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height      [expr {[[$block getDieArea] yMax] / double($dbu)}]
set aperture_height [expr {[[[ord::get_db] findMaster $aperture_master] getHeight] / double($dbu)}]

# Supply pin boxes of a partition in the die, {x0 y0 x1 y1} in dbu, west first
proc supply_boxes {inst net} {
  set origin [lindex [$inst getLocation] 0]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [expr {$origin + [$box xMin]}] [$box yMin] [expr {$origin + [$box xMax]}] [$box yMax]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strip grid
# ============================================================================

define_pdn_grid -name strip -voltage_domains CORE

add_pdn_stripe -grid strip -layer Metal1 -width $rail_width -followpins

# Clock trunk rows in the west margin
# These narrow straps must be defined ahead of the wide ones, or the grid
# drops the margin rows as slivers that no strap of full width reaches.
add_pdn_stripe -grid strip -layer TopMetal1 -width $margin_strap_width \
  -spacing $margin_strap_gap -offset $margin_strap_start -pitch $die_width -number_of_straps 1

# TopMetal1 straps over the partitions' own
# The offset places a strap's centre line.
# Each strap of the strip continues one TopMetal1 strap of the partition
# below it, so the partitions' current runs straight north to the buses.
foreach inst $apertures {
  foreach net {VDD VSS} {
    set boxes [supply_boxes $inst $net]
    lassign [lindex $boxes 0] x0 y0 x1 y1
    add_pdn_stripe -grid strip -layer TopMetal1 -nets $net \
      -width  [expr {($x1 - $x0) / double($dbu)}] \
      -offset [expr {($x0 + $x1) / 2.0 / $dbu}] \
      -pitch  [expr {([lindex $boxes 1 0] - $x0) / double($dbu)}] \
      -number_of_straps [llength $boxes]
  }
}

# TopMetal2 buses
# Pairs at a 40 um pitch cover 60% of the strip, under the layer's density
# limit of 70%. The northmost VDD bus ends 2 um inside the die.
set bus_count  [expr {int(($die_height - $bus_edge_gap - $aperture_height - $bus_clearance) / $bus_pitch)}]
set bus_offset [expr {$die_height - $bus_edge_gap - ($bus_count - 1) * $bus_pitch - $bus_pitch / 2 - $bus_width}]
add_pdn_stripe -grid strip -layer TopMetal2 -width $bus_width -spacing [expr {$bus_pitch / 2 - $bus_width}] \
  -pitch $bus_pitch -offset $bus_offset -number_of_straps $bus_count -starts_with GROUND

add_pdn_connect -grid strip -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

pdngen

# ============================================================================
# Partition joints
# ============================================================================

# The strip's straps stop short of the partition outline. A TopMetal1 joint
# over each supply pin closes that gap, on the pin's own net and width. The
# pins are 5 um long, too short for TopMetal2 bars of both nets with TopVia2.
set topmetal1 [$tech findLayer TopMetal1]
foreach net {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach inst $apertures {
    foreach box [supply_boxes $inst $net] {
      lassign $box x0 y0 x1 y1
      odb::dbSBox_create $swire $topmetal1 $x0 $y0 $x1 [expr {$y1 + round($joint_overlap * $dbu)}] STRIPE
    }
  }
}

# ============================================================================
# Taps
# ============================================================================

# Five VDD taps on the northmost bus and five VSS taps on the bus below,
# spread evenly along the north edge
set topmetal2 [$tech findLayer TopMetal2]
foreach net {VDD VSS} bus {0 1} {
  set dbnet [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $dbnet $net]
  }
  $bterm setSigType [$dbnet getSigType]
  $bterm setIoType INOUT
  set y1 [expr {$die_height - $bus_edge_gap - $bus * $bus_pitch / 2}]
  for {set k 0} {$k < $tap_count} {incr k} {
    set x [expr {($k + 0.5) * $die_width / $tap_count + (2 * $bus - 1) * $tap_length}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal2 \
      [expr {round(($x - $tap_length / 2) * $dbu)}] [expr {round(($y1 - $bus_width) * $dbu)}] \
      [expr {round(($x + $tap_length / 2) * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
  }
}

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_step 2_2_grid
