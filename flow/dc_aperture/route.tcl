# ============================================================================
# route.tcl : dc_aperture global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/dc_aperture/setup.tcl

set clock_tree_built 1
load_corner_step 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Tracks
# ============================================================================

# The tracks across each layer's preferred direction are laid on the site
# width in x and the pin grid in y, as the cells are drawn, since off-grid
# tracks there slow the router.
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $layer_name -x_offset 0.48 -x_pitch 0.48 -y_offset 0.42 -y_pitch 0.42
}

# ============================================================================
# Input diodes
# ============================================================================

# The abstract that the top reads has no antenna values, so a top wire that
# ends on an input pin is never checked against the gates behind it. Each
# input gets a diode beside its pin.
set antenna_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $antenna_cell]
set die          [$block getDieArea]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set pin  [lindex [$bterm getBPins] 0]
  set box  [lindex [$pin getBoxes] 0]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {[$box yMin] > [$die yMin] ? [$die yMax] - $row_height : [$die yMin]}]
  set inst [odb::dbInst_create $block $diode_master input_diode_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$bterm getNet]
  incr count
}
utl::info FLW 40 "$count input diodes placed."

global_connect
detailed_placement
check_placement

# ============================================================================
# Global route
# ============================================================================

# Metal2 and Metal3 carry most pin access, so they keep more room in reserve
set_global_routing_layer_adjustment Metal1 0.50
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $build_dir/5_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_corner_slack

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_cell -ratio_margin 30
check_antennas -report_file $build_dir/5_route.antenna_global.rpt

# ============================================================================
# Fill cells
# ============================================================================

# Decap cells break the Metal1 spacing rule of the kit's deck, so only the
# plain fill cells go in, ahead of detailed routing.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $build_dir/5_route.drc.rpt -droute_stop_file $build_dir/5_route.stop -verbose 1

check_routed_design 5_route

save_step 5_route

# ============================================================================
# Reports
# ============================================================================

# Extraction drops the router's patches, so it follows the saved step
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_design_area
report_register_latency clk
report_register_latency ring_clk
report_corner_slack
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $build_dir/5_route.endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $build_dir/5_route.hold.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $build_dir/5_route.paths.rpt
