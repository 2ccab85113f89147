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
set band_height     [expr {[[[lindex $apertures 0] getBBox] yMin] / double($dbu)}]
set partition_top   [expr {$band_height + $aperture_height}]

# Supply pin boxes of a partition in the die, {x0 y0 x1 y1} in dbu, west first
proc supply_boxes {inst net} {
  lassign [$inst getLocation] x y
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return [lsort -integer -index 0 $boxes]
}

# A length in microns on the manufacturing grid
proc on_grid {value} {
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [format %.4f [expr {round($value / $grid) * $grid}]]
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
# These straps must be defined ahead of the wide ones, or the grid drops the
# margin rows as slivers that no strap of full width reaches. They carry the
# clock root and the band's west end 1.6 mm from the nearest bus, and at
# 1.64 um wide they dropped 1.16% at the south-west corner.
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

# Straps over the channels and the east margin
# The gap from each partition's last VSS strap to the next VDD strap holds a
# pair of narrower straps, since the strip's logic above a channel is
# otherwise fed only from straps 45 um apart.
set boxes [supply_boxes [lindex $apertures 0] VSS]
set gap_start [expr {[lindex $boxes end 2] / double($dbu)}]
set gap_width [expr {[lindex [supply_boxes [lindex $apertures 1] VDD] 0 0] / double($dbu) - $gap_start}]
set gap_space [expr {($gap_width - 2 * $gap_strap_width) / 3}]
set partition_pitch [expr {([lindex [[lindex $apertures 1] getLocation] 0] - [lindex [[lindex $apertures 0] getLocation] 0]) / double($dbu)}]
foreach net {VDD VSS} n {1 2} {
  add_pdn_stripe -grid strip -layer TopMetal1 -nets $net -width $gap_strap_width \
    -offset [on_grid [expr {$gap_start + $n * $gap_space + ($n - 0.5) * $gap_strap_width}]] \
    -pitch $partition_pitch -number_of_straps [llength $apertures]
}

# TopMetal2 buses
# Only the northmost pairs, which take the taps. Below them TopMetal2 stays
# free for the long signal lines, and the TopMetal1 straps carry the supply
# south. The northmost VDD bus ends 2 um inside the die.
set bus_count  [expr {min($bus_pairs, int(($die_height - $bus_edge_gap - $partition_top - $bus_clearance) / $bus_pitch))}]
set bus_offset [expr {$die_height - $bus_edge_gap - $bus_width / 2 - $bus_pitch / 2 - ($bus_count - 1) * $bus_pitch}]
add_pdn_stripe -grid strip -layer TopMetal2 -width $bus_width -spacing [expr {$bus_pitch / 2 - $bus_width}] \
  -pitch $bus_pitch -offset $bus_offset -number_of_straps $bus_count -starts_with GROUND

# Metal4 and Metal5 mesh
# The rails alone reach a strap of their net only every 40 um, and under the
# slicer's 2 to 3 W/mm2 their own resistance then drops about 1%. The mesh
# joins each rail every 10 um and carries the current to the straps. Its
# Metal5 starts at the band, so that its pieces in the margins and channels
# tie the margin rows to the margin straps every 30 um. With Metal5 only in
# the strip those rows hung on Metal4 stripes 1.6 mm long, and the clock root
# at the south-west corner dropped 0.93% on VDD.
add_pdn_stripe -grid strip -layer Metal4 -width $mesh_width(Metal4) -pitch $mesh_pitch(Metal4) \
  -spacing [expr {$mesh_pitch(Metal4) / 2 - $mesh_width(Metal4)}] -offset $mesh_offset(Metal4)
add_pdn_stripe -grid strip -layer Metal5 -width $mesh_width(Metal5) -pitch $mesh_pitch(Metal5) \
  -spacing [expr {$mesh_pitch(Metal5) / 2 - $mesh_width(Metal5)}] -offset [expr {$band_height + $mesh_offset(Metal5)}]

# Port-buffer band
# A Metal5 pair along the band joins the mesh's Metal4 stubs there to the
# margin straps at both ends.
add_pdn_stripe -grid strip -layer Metal5 -width $band_strap_width -spacing $band_strap_gap \
  -offset $band_strap_start -pitch $die_height -number_of_straps 1

add_pdn_connect -grid strip -layers {Metal1 Metal4}
add_pdn_connect -grid strip -layers {Metal4 Metal5}
add_pdn_connect -grid strip -layers {Metal5 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# The channels take no Metal5 pieces, because the grid can't repair a
# channel that they cut across. The obstructions go once the grid stands.
set metal5 [$tech findLayer Metal5]
set channel_obstructions {}
for {set n 1} {$n < [llength $apertures]} {incr n} {
  set west [[lindex $apertures [expr {$n - 1}]] getBBox]
  set east [[lindex $apertures $n] getBBox]
  lappend channel_obstructions [odb::dbObstruction_create $block $metal5 \
    [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}

pdngen -dont_add_pins

foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ============================================================================
# Partition joints
# ============================================================================

# The strip's straps stop short of the partition outline, by an amount that
# follows the mesh. A TopMetal1 joint over each supply pin runs up into the
# strap above it, on the pin's own net and width. The pins are 5 um long, too
# short for TopMetal2 bars of both nets with TopVia2.
set topmetal1 [$tech findLayer TopMetal1]
foreach net {VDD VSS} {
  set dbnet  [$block findNet $net]
  set starts {}
  foreach swire [$dbnet getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $topmetal1} {
        lappend starts [list [$sbox xMin] [$sbox xMax] [$sbox yMin]]
      }
    }
  }
  set swire [odb::dbSWire_create $dbnet ROUTED]
  foreach inst $apertures {
    foreach box [supply_boxes $inst $net] {
      lassign $box x0 y0 x1 y1
      set top [expr {$y1 + round($joint_overlap * $dbu)}]
      set strap_foot ""
      foreach start $starts {
        lassign $start s0 s1 foot
        if {$s0 <= $x0 && $s1 >= $x1 && $foot >= $y1 && ($strap_foot eq "" || $foot < $strap_foot)} {
          set strap_foot $foot
        }
      }
      if {$strap_foot ne ""} {
        set top [expr {max($top, $strap_foot + round($joint_overlap * $dbu))}]
      }
      odb::dbSBox_create $swire $topmetal1 $x0 $y0 $x1 $top STRIPE
    }
  }
}

# ============================================================================
# Taps
# ============================================================================

# Both nets' taps stand in one row along the north edge, on the VDD bus
# there. The bus is cut around each VSS tap, which reaches down over the cut
# to the VSS bus below. The taps are the only supply pins.
set topmetal2 [$tech findLayer TopMetal2]
set tap_top   [expr {round(($die_height - $bus_edge_gap) * $dbu)}]
set tap_foot  [expr {round(($die_height - $bus_edge_gap - $bus_width) * $dbu)}]
set vss_foot  [expr {round(($die_height - $bus_edge_gap - $bus_pitch / 2 - $bus_width) * $dbu)}]

foreach net {VDD VSS} {
  set dbnet [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $dbnet $net]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$dbnet getSigType]
  $bterm setIoType INOUT
}

set grid [$tech getManufacturingGrid]
set cuts {}
for {set k 0} {$k < $tap_count} {incr k} {
  set centre [expr {($k + 0.5) * $die_width / $tap_count}]
  foreach net {VDD VSS} side {-1 1} {
    set x0 [expr {round(($centre + $side * $tap_length - $tap_length / 2) * $dbu / $grid) * $grid}]
    set x1 [expr {$x0 + round($tap_length * $dbu)}]
    set bpin [odb::dbBPin_create [$block findBTerm $net]]
    odb::dbBox_create $bpin $topmetal2 $x0 $tap_foot $x1 $tap_top
    $bpin setPlacementStatus FIRM
    if {$net eq "VSS"} {
      lappend cuts [list [expr {$x0 - round($tap_gap * $dbu)}] [expr {$x1 + round($tap_gap * $dbu)}]]
      set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
      odb::dbSBox_create $swire $topmetal2 $x0 $vss_foot $x1 $tap_top STRIPE
    }
  }
}

# Cuts in the north VDD bus, its vias there included
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox yMin] < $tap_foot || [$sbox yMax] > $tap_top} continue
    if {[$sbox isVia]} {
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[$via getTopLayer] ne $topmetal2} continue
      foreach cut $cuts {
        lassign $cut c0 c1
        if {[$sbox xMax] > $c0 && [$sbox xMin] < $c1} {
          odb::dbSBox_destroy $sbox
          break
        }
      }
    } elseif {[$sbox getTechLayer] eq $topmetal2} {
      set x    [$sbox xMin]
      set xmax [$sbox xMax]
      foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        odb::dbSBox_create $swire $topmetal2 $x $tap_foot $c0 $tap_top STRIPE
        set x $c1
      }
      odb::dbSBox_create $swire $topmetal2 $x $tap_foot $xmax $tap_top STRIPE
      odb::dbSBox_destroy $sbox
    }
  }
}

# ============================================================================
# Pin clearance
# ============================================================================

# A mesh stripe can land at the die's edge, where its via stacks on the rails
# meet the side pins on Metal3. Stacks near a signal pin go, their vias and
# landing pads both, since every rail keeps its other stacks.
set clearance [expr {round(1.0 * $dbu)}]
set die       [$block getDieArea]
set pins      {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                         [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}
set doomed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && ([$sbox getDX] > 2 * $clearance || [$sbox getDY] > 2 * $clearance)} continue
      if {[$sbox xMin] > [$die xMin] + 4 * $clearance && [$sbox xMax] < [$die xMax] - 4 * $clearance &&
          [$sbox yMax] < [$die yMax] - 4 * $clearance} continue
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
          lappend doomed $sbox
          break
        }
      }
    }
  }
}

# A mesh stripe on a north pin's layer that runs into the pin ends below it,
# and the stacks on its cut-off piece go with the stacks near the pins.
set cut_stripes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] < [$die yMax]} continue
      set pin_layer [$box getTechLayer]
      set x0 [expr {[$box xMin] - $clearance}]
      set x1 [expr {[$box xMax] + $clearance}]
      set y0 [expr {[$box yMin] - $clearance - [$pin_layer getSpacing]}]
      foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
          foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $pin_layer || [$sbox getDY] <= [$sbox getDX]} continue
            if {[$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 || [$sbox yMax] <= $y0} continue
            set stripe_box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] $y0]
            set shape [$sbox getWireShapeType]
            foreach other_swire [[$block findNet $net] getSWires] {
              foreach other [$other_swire getWires] {
                if {![$other isVia] || [$other xMin] >= [$sbox xMax] || [$other xMax] <= [$sbox xMin] || [$other yMax] <= $y0} continue
                set via [$other getBlockVia]
                if {$via eq "NULL"} {
                  set via [$other getTechVia]
                }
                if {$pin_layer in [list [$via getBottomLayer] [$via getTopLayer]]} {
                  lappend doomed $other
                }
              }
            }
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $pin_layer {*}$stripe_box $shape
            incr cut_stripes
          }
        }
      }
    }
  }
}
utl::info FLW 44 "$cut_stripes mesh stripes cut back below north pins."

# A stack goes whole, since a pad left behind on its own breaks the minimum
# area. Every via and pad of a stack shares one centre.
set centres [dict create]
foreach sbox $doomed {
  dict set centres "[expr {[$sbox xMin] + [$sbox xMax]}] [expr {[$sbox yMin] + [$sbox yMax]}]" 1
}
set doomed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && ([$sbox getDX] > 2 * $clearance || [$sbox getDY] > 2 * $clearance)} continue
      if {[dict exists $centres "[expr {[$sbox xMin] + [$sbox xMax]}] [expr {[$sbox yMin] + [$sbox yMax]}]"]} {
        lappend doomed $sbox
      }
    }
  }
}
foreach sbox $doomed {
  odb::dbSBox_destroy $sbox
}
utl::info FLW 45 "[llength $doomed] grid vias and pads removed beside signal pins."

# ============================================================================
# ADC pin columns
# ============================================================================

# Mesh stubs in the band under an ADC pin would meet the port and partition
# pins on Metal4 or close the buffer's way to them. Each stub there goes with
# its vias and landing pads, since the band's rails keep the stubs between
# the columns.
set band_top [expr {round($band_height * $dbu)}]
set columns  {}
foreach bterm [$block getBTerms] {
  if {![string match adc* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend columns [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}
set stubs  {}
set doomed {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMin] >= $band_top || [$sbox isVia] || [$sbox getTechLayer] ne [$tech findLayer Metal4]} continue
      foreach column $columns {
        lassign $column x0 x1
        if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1} {
          lappend doomed $sbox
          lappend stubs [list [$sbox xMin] [$sbox xMax]]
          break
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox yMin] >= $band_top} continue
      if {![$sbox isVia] && ([$sbox getDX] > 2 * $clearance || [$sbox getDY] > 2 * $clearance)} continue
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getTopLayer] getName] in {TopMetal1 TopMetal2}} continue
      }
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      foreach stub $stubs {
        lassign $stub x0 x1
        if {$centre >= $x0 && $centre <= $x1} {
          lappend doomed $sbox
          break
        }
      }
    }
  }
}
foreach sbox $doomed {
  odb::dbSBox_destroy $sbox
}
utl::info FLW 47 "[llength $doomed] grid stubs and vias removed under ADC pins."

# ============================================================================
# Routing keep-outs
# ============================================================================

# Supply via pads of the partitions that cross their outline, from the
# partition's own list, since its abstract does not show them. Metal1 is left
# to the cells' pins.
set pads_file [file rootname $aperture_lef].edge_pads
if {![file exists $pads_file]} {
  utl::error FLW 48 "No list of the partition's edge pads: $pads_file."
}
set stream [open $pads_file r]
set pads   [split [string trim [read $stream]] \n]
close $stream
set keepouts 0
foreach inst $apertures {
  lassign [$inst getLocation] origin_x origin_y
  foreach pad $pads {
    lassign $pad net layer x0 y0 x1 y1
    if {$layer eq "Metal1"} continue
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$origin_x + round($x0 * $dbu)}] [expr {$origin_y + round($y0 * $dbu)}] \
      [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}]
    incr keepouts
  }
}
if {$keepouts == 0} {
  utl::error FLW 50 "The list $pads_file holds no pads."
}

# TopMetal2 below the southmost bus
set bus_foot ""
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal2 || [$sbox getDY] < round($bus_width * $dbu)} continue
      if {$bus_foot eq "" || [$sbox yMin] < $bus_foot} {
        set bus_foot [$sbox yMin]
      }
    }
  }
}
set bus_keepout [expr {round($bus_wide_spacing * $dbu) - [$topmetal2 getSpacing]}]
odb::dbObstruction_create $block $topmetal2 [$die xMin] [expr {$bus_foot - $bus_keepout}] [$die xMax] $bus_foot
utl::info FLW 49 "$keepouts keep-outs over the partitions' edge pads, TopMetal2 kept [expr {$bus_keepout / double($dbu)}] um below the buses."

# ============================================================================
# Checks
# ============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

save_step 2_2_grid
