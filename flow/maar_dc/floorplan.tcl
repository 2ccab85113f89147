# ============================================================================
# floorplan.tcl : maar_dc die, partitions, channels, pins and scan swap
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/maar_dc/setup.tcl

load_level netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set band_height [expr {$band_rows * $row_height}]

# ============================================================================
# Outline
# ============================================================================

set aperture        [[ord::get_db] findMaster $aperture_master]
set aperture_width  [expr {double([$aperture getWidth]) / $dbu}]
set aperture_height [expr {double([$aperture getHeight]) / $dbu}]

set cell_area   [standard_cell_area]
set scan_area   [scan_swap_area]
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $tree_and_repair) * (1.0 + $spare_share)}]
set strip_area  [expr {$placed_area / $strip_utilization}]

# Channels and margins are whole sites, so that every partition origin, and
# with it each partition pin, stays on the top's tracks.
set channel_width [expr {$channel_sites * $site_width}]
set margin_width  [expr {$margin_sites * $site_width}]

# The strip spans the die above the port-buffer band and the partitions, so
# with W = 1.5 H and Hp their height together, W * (W / 1.5 - Hp) = strip
# area, and W = 0.75 (Hp + sqrt(Hp^2 + 8/3 strip area)). The row of
# partitions, channels and side margins bounds W from below.
set partition_top [expr {$band_height + $aperture_height}]
set width_by_area [expr {$die_aspect / 2 * ($partition_top + sqrt($partition_top ** 2 + 4.0 / $die_aspect * $strip_area))}]
set width_by_row  [expr {$partition_count * $aperture_width + ($partition_count - 1) * $channel_width + 2 * $margin_width}]
set width_by_cap  [expr {floor(sqrt($die_area_cap * $die_aspect) / $site_width + 1e-6) * $site_width}]
set die_width     [expr {ceil(max(min($width_by_area, $width_by_cap), $width_by_row) / $site_width - 1e-6) * $site_width}]
set die_height    [expr {$die_width / $die_aspect}]
set strip_height  [expr {$die_height - $partition_top}]
set west_margin   [expr {floor(($die_width - $width_by_row + 2 * $margin_width) / 2 / $site_width + 1e-6) * $site_width}]
set die_area      [expr {$die_width * $die_height}]

utl::info FLW 40 [format "Partition %.2f x %.2f um; top cells %.0f um2, scan swap adds %.0f, with tree, repair and spares %.0f." \
  $aperture_width $aperture_height $cell_area $scan_area $placed_area]
utl::info FLW 41 [format "Strip needs %.0f um2 at %.0f%%; width %.2f um by area, %.2f um by the row, %.2f um at most." \
  $strip_area [expr {100 * $strip_utilization}] $width_by_area $width_by_row $width_by_cap]
utl::info FLW 42 [format "Die %.2f x %.2f um (%.3f mm2); strip %.2f um tall, %.1f%% used after tree and repair." \
  $die_width $die_height [expr {$die_area / 1e6}] $strip_height [expr {100 * $placed_area / ($die_width * $strip_height)}]]
utl::info FLW 43 [format "West margin %.2f um, channels %.2f um, port-buffer band %.2f um." \
  $west_margin $channel_width $band_height]

# The die's area is a goal of sign-off, which judges it
if {$die_area > $die_area_limit} {
  utl::warn FLW 44 [format "Die of %.3f mm2 exceeds the goal of %.1f mm2." [expr {$die_area / 1e6}] [expr {$die_area_limit / 1e6}]]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Tracks on the cells' grid
make_tracks Metal1    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal2    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal3    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal4    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks Metal5    -x_offset 0.00 -x_pitch 0.48 -y_offset 0.00 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# ============================================================================
# Partitions
# ============================================================================

# Row on the port-buffer band, u_ap0 at the west
for {set n 0} {$n < $partition_count} {incr n} {
  set x [expr {$west_margin + $n * ($aperture_width + $channel_width)}]
  place_macro -macro_name u_ap$n -location [list $x $band_height] -orientation R0 -exact
  [$block findInst u_ap$n] setPlacementStatus FIRM
}

# Plain channels
for {set n 0} {$n < $partition_count - 1} {incr n} {
  set x [expr {$west_margin + $n * ($aperture_width + $channel_width) + $aperture_width}]
  create_blockage -region [list $x $band_height [expr {$x + $channel_width}] $partition_top]
}
cut_rows

# The rows on the die's south edge go, since the vias on their rail would
# reach outside the die. The band's second row is laid again across the whole
# die, since the cut took it for the partitions' halo. The band's top row
# stays empty, because the grid drops a rail on the partitions' edge.
set band_row_y      [expr {$row_height * ($band_rows - 2)}]
set band_row_orient [expr {($band_rows - 2) % 2 ? "MX" : "R0"}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < round($band_height * $dbu)} {
    odb::dbRow_destroy $row
  }
}
odb::dbRow_create $block BAND_ROW $site 0 [expr {round($band_row_y * $dbu)}] \
  $band_row_orient HORIZONTAL [expr {int(round($die_width / $site_width))}] [$site getWidth]

# ============================================================================
# Pins
# ============================================================================

# ADC buses under the partitions' own pins
# Each adcN port is drawn on the die's south edge straight below the pin of
# u_apN that it drives, and its buffer in the band lies between the two.
foreach port [get_ports adc*] {
  set name [get_full_name $port]
  regexp {^adc(\d)_(.*)$} $name -> n field
  set origin [lindex [[$block findInst u_ap$n] getLocation] 0]
  set shape  [lindex [[lindex [[$aperture findMTerm adc_$field] getMPins] 0] getGeometry] 0]
  place_pin -pin_name $name -layer [[$shape getTechLayer] getName] \
    -location [list [expr {($origin + ([$shape xMin] + [$shape xMax]) / 2.0) / $dbu}] \
                    [expr {([$shape yMax] - [$shape yMin]) / 2.0 / $dbu}]] \
    -pin_size [list [expr {([$shape xMax] - [$shape xMin]) / double($dbu)}] \
                    [expr {([$shape yMax] - [$shape yMin]) / double($dbu)}]]
}

# Clock at the south-west corner
place_pin -pin_name clk -layer $pin_layer_side -location [list 0 $clock_pin_offset]

# Test, MBIST and reset on the west edge of the strip
set_io_pin_constraint -region left:[expr {$partition_top + $pin_corner_keepout}]-[expr {$die_height - $pin_corner_keepout}] \
  -pin_names [get_ports {rst_n mbist_* test_mode scan_*}]

# Ring on the north edge, west of the middle
lassign $ring_pin_span ring_start ring_end
set_io_pin_constraint -region top:[expr {$ring_start * $die_width}]-[expr {$ring_end * $die_width}] \
  -pin_names [get_ports ring_*]

# Framer link at the north-east corner
lassign $framer_pin_span framer_start framer_end
set_io_pin_constraint -region right:[expr {$die_height - $framer_end}]-[expr {$die_height - $framer_start}] \
  -pin_names [get_ports frm_*]

place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north -corner_avoidance $pin_corner_keepout

# ============================================================================
# Port buffers
# ============================================================================

# One buffer for each ADC port in the band's row, on the site nearest
# below its partition pin. A buffer that would overlap its west neighbour
# moves east by whole sites. The buffers stay FIRM, and blockages over the
# band's gaps keep every other cell out, since a blockage over a fixed cell
# fails the placement check.
set buffer_master [[ord::get_db] findMaster $port_buffer_master]
set buffer_width  [$buffer_master getWidth]
set site_dbu      [$site getWidth]
set buffer_y      [expr {round($band_row_y * $dbu)}]
set buffers {}
foreach port [get_ports adc*] {
  set net   [$block findNet [get_full_name [get_nets -of_objects $port]]]
  set iterm [lindex [lmap iterm [$net getITerms] {
    expr {[string match u_ap* [[$iterm getInst] getName]] ? $iterm : [continue]}
  }] 0]
  set pin_box [$iterm getBBox]
  lappend buffers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $net $iterm]
}
set east_end 0
set gaps     {}
foreach entry [lsort -integer -index 0 $buffers] {
  lassign $entry centre net iterm
  set x [expr {max($east_end, round(double($centre - $buffer_width / 2) / $site_dbu) * $site_dbu)}]
  set label [string map {[ _ ] ""} [$net getName]]
  set inst  [odb::dbInst_create $block $buffer_master port_buffer_$label]
  set out   [odb::dbNet_create $block ${label}_buffered]
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setOrient $band_row_orient
  $inst setLocation $x $buffer_y
  $inst setPlacementStatus FIRM
  if {$x > $east_end} {
    lappend gaps [list $east_end $x]
  }
  set east_end [expr {$x + $buffer_width}]
}
lappend gaps [list $east_end [expr {round($die_width * $dbu)}]]
utl::info FLW 46 "[llength $buffers] ADC port buffers placed in the band."

foreach gap $gaps {
  lassign $gap x0 x1
  create_blockage -region [list [expr {double($x0) / $dbu}] 0 [expr {double($x1) / $dbu}] $band_height]
}

# ============================================================================
# Scan swap
# ============================================================================

swap_scan_flops scan_en

save_step 2_1_floorplan
