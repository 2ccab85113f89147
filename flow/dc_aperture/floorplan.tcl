# ============================================================================
# floorplan.tcl : dc_aperture outline, SRAMs, pins, grid and scan swap
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/dc_aperture/setup.tcl

load_netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set srams [block_instances]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ============================================================================
# Outline
# ============================================================================

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width     [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height    [expr {double([$sram_master_db getHeight]) / $dbu}]

set cell_area   [standard_cell_area]
set scan_area   [scan_swap_area]
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $tree_and_repair) * (1.0 + $spare_share)}]
set free_area   [expr {$placed_area / $utilization}]

set keepout_area 0.0
for {set k 0} {$k < [llength $srams]} {incr k} {
  set halos [expr {$k == 0 ? 1 : 2}]
  set keepout_area [expr {$keepout_area + ($sram_width + $sram_halo) * ($sram_height + $halos * $sram_halo)}]
}
set partition_area [expr {$free_area + $keepout_area}]

# Cell area of the top's synthesis, with this partition as a black box
set stream [open $env(TOP_AREA) r]
if {![regexp {area\s+([0-9.]+)} [read $stream] -> top_cell_area]} {
  utl::error FLW 16 "No cell area in $env(TOP_AREA)."
}
close $stream

# The SRAM column must stay in the southern half, which bounds the height
# from below.
set sram_pitch   [expr {$sram_height + 2 * $sram_halo + $sram_band}]
set column_top   [expr {ceil(([llength $srams] - 1) * $sram_pitch / $row_height) * $row_height + $sram_height + $sram_halo}]
set least_height [expr {2 * $column_top}]

# The partition's rows and sites fix the die, at 3:2, and with it the strip
# that the top gets. A row more or less moves the strip by about 1.5 points of
# its utilization, so the outline is the whole count of rows and sites whose
# larger miss of the two utilizations is least within the die-area goals,
# since each must lie within a point of its own. An area past the
# partition's goal is sought at the goal, and fills it fuller.
set top_area [expr {$top_cell_area * (1.0 + $top_growth)}]
set sized    [expr {min($partition_area, $area_goal)}]
set best     ""
set first    [expr {int(ceil($least_height / $row_height - 1e-6))}]
for {set rows $first} {$rows < $first + 60} {incr rows} {
  set trial_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($sized / $trial_height / $site_width))}]
  for {set step -4} {$step <= 4} {incr step} {
    set trial_width [expr {($sites + $step) * $site_width}]
    set trial_die   [expr {$partition_count * $trial_width + ($partition_count - 1) * $channel_width + 2 * $die_margin}]
    set strip       [expr {$trial_die / $die_aspect - $band_height - $trial_height}]
    if {$strip <= 0} continue
    if {$trial_width * $trial_height > $area_goal || $trial_die ** 2 / $die_aspect > $top_area_goal} continue
    set used       [expr {$placed_area / ($trial_width * $trial_height - $keepout_area)}]
    set strip_used [expr {$top_area / ($trial_die * $strip)}]
    set miss       [expr {max(abs($used - $utilization), abs($strip_used - $top_utilization))}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $trial_width $trial_height $used $strip $strip_used]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 17 [format "No outline within the die-area goals of %.0f and %.0f um2." $area_goal $top_area_goal]
}
lassign $best miss width height used strip strip_used
set die_width  [expr {$partition_count * $width + ($partition_count - 1) * $channel_width + 2 * $die_margin}]
set die_height [expr {$die_width / $die_aspect}]

utl::info FLW 10 [format "Cell area %.0f um2, scan swap adds %.0f, with tree, repair and spares %.0f; the top's %.0f." \
  $cell_area $scan_area $placed_area $top_cell_area]
utl::info FLW 11 [format "Free area %.0f um2 at %.0f%%, SRAM keep-out %.0f, partition %.0f." $free_area [expr {100 * $utilization}] $keepout_area $partition_area]
utl::info FLW 12 [format "Partition %.2f x %.2f um at %.1f%%; die about %.0f x %.0f um (%.2f mm2), strip %.1f um at %.1f%%." \
  $width $height [expr {100 * $used}] $die_width $die_height [expr {$die_width * $die_height / 1e6}] $strip [expr {100 * $strip_used}]]
utl::info FLW 15 [format "SRAM column reaches %.1f um; the outline holds %.0f um2, %.0f over the area." \
  $column_top [expr {$width * $height}] [expr {$width * $height - $partition_area}]]

initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# SRAMs
# ============================================================================

# The SRAMs stand in a column on the west edge, flipped so that their pins
# face north into a band of logic, with the column beside them left for
# vertical wires. Edges on the partition boundary get no halo.
set k 0
foreach sram $srams {
  set y [expr {ceil($k * $sram_pitch / $row_height) * $row_height}]
  place_macro -macro_name [$sram getName] -location [list 0 $y] -orientation MX -exact
  $sram setPlacementStatus FIRM
  incr k
}
set stack_top [expr {[[[lindex $srams end] getBBox] yMax] / double($dbu) + $sram_halo}]
if {$stack_top > $height / 2} {
  utl::warn FLW 13 [format "SRAM column reaches %.1f um, above half the height." $stack_top]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# The rail on the south edge gets no via stacks, since they would reach
# outside the die, so that row goes. Its cells hung on the rail alone and
# dropped 12.4 mV on VSS, twice the row above (run W4).
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == 0} {
    odb::dbRow_destroy $row
  }
}

# Read capture flops go in the band straight above their SRAM's pins
foreach sram $srams {
  set box    [$sram getBBox]
  set x_low  [$box xMax]
  set x_high [$box xMin]
  set flops  {}
  foreach iterm [$sram getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set x_low  [expr {min($x_low, [$pin xMin])}]
    set x_high [expr {max($x_high, [$pin xMax])}]
    if {[$iterm getNet] ne "NULL"} {
      lappend flops {*}[flops_loading [$iterm getNet]]
    }
  }
  set halo   [expr {round($sram_halo * $dbu)}]
  set y_low  [expr {[$box yMax] + $halo}]
  set region [list [expr {max(0, $x_low - $halo)}] $y_low \
                   [expr {min([[$block getDieArea] xMax], $x_high + $halo)}] [expr {$y_low + round($sram_band * $dbu)}]]
  hold_in_region "[$sram getName]_capture" $region $flops
}

# ADC input register along the south edge, beside the SRAM column
set flops {}
foreach bterm [$block getBTerms] {
  if {[lsearch -glob $south_ports [regsub {\[.*} [$bterm getName] ""]] >= 0} {
    lappend flops {*}[flops_loading [$bterm getNet]]
  }
}
set logic_west [expr {round(($sram_width + $sram_halo) * $dbu)}]
hold_in_region adc_register [list $logic_west 0 [[$block getDieArea] xMax] [expr {round($adc_band * $dbu)}]] $flops

# ============================================================================
# Scan flops
# ============================================================================

swap_scan_flops scan_en

# ============================================================================
# Pins
# ============================================================================

set south_pins [list adc_valid]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  for {set bit 0} {$bit < $lane_width} {incr bit} {
    lappend south_pins "adc_data\[[expr {$lane * $lane_width + $bit}]\]"
  }
  lappend south_pins "adc_ovr\[$lane\]"
}

set pin_west   [expr {$sram_width + $sram_halo}]
set pin_step   [expr {($width - $pin_west) / ([llength $south_pins] + 1)}]
set track      0.48
set i 1
foreach pin $south_pins {
  set x [expr {round(($pin_west + $i * $pin_step) / $track) * $track}]
  place_pin -pin_name $pin -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
  incr i
}

set clock_x [expr {round($width / 2 / $track) * $track}]
place_pin -pin_name clk -layer $pin_layer_north -location [list $clock_x $height] -force_to_die_boundary

set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $south_pins $name] < 0 && $name ne "clk"} {
    lappend north_pins $name
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north

# ============================================================================
# Power grid
# ============================================================================

source $flow_dir/dc_aperture/pdn.tcl

# ============================================================================
# Pin clearance
# ============================================================================

# The via stacks on the outer rails reach the pin layers at the die edge, and
# the pins were placed before the grid, so the north pins are placed again
# with the stretches of edge around each stack closed to them.
set die_top   [[$block getDieArea] yMax]
set clearance [expr {round(1.0 * $dbu)}]
set windows   {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire yMax] < $die_top - $clearance} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {$pin_layer_north ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
      set x_low  [expr {double([$wire xMin] - $clearance) / $dbu}]
      set x_high [expr {double([$wire xMax] + $clearance) / $dbu}]
      lappend windows [format "top:%.2f-%.2f" $x_low $x_high]
    }
  }
}
# The clock pin keeps free tracks beside it, since a signal pin on the next
# track made the top's router jog into the partition's obstruction.
set excluded [list -exclude [format "top:%.2f-%.2f" [expr {$clock_x - $clock_pin_clearance}] [expr {$clock_x + $clock_pin_clearance}]]]
foreach window [lsort -unique $windows] {
  lappend excluded -exclude $window
}
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north {*}$excluded
utl::info FLW 14 "North pins placed again clear of [llength [lsort -unique $windows]] via stacks and the clock pin."

save_step 2_floorplan
