# ============================================================================
# place.tcl : dc_aperture placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/spares.tcl
source $flow_dir/dc_aperture/setup.tcl

load_step 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

# ============================================================================
# Scan chains
# ============================================================================

stitch_scan_chains scan_in scan_out $scan_chain_count $sync_first_stage

# ============================================================================
# Spare cells
# ============================================================================

# Spares come after stitching, so that no chain takes their flops
set core [[ord::get_db_block] getCoreArea]
place_spare_groups [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# ============================================================================
# Repair and legalization
# ============================================================================

# Sign-off asks for a buffer at every port that switches
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# ============================================================================
# Output drivers
# ============================================================================

# Each output's port buffer takes the smallest size that brings its edge
# under 0.25 ns at the load that the top puts on the pin, about what the
# strip's own nets reach. The buffers are then held, because the repair at
# global routing sizes the drivers of met paths down again, which left 61
# outputs on sg13g2_buf_1 under loads of up to 0.28 pF.
set port_slew    0.25
set port_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set port_sizes   [dict create]
foreach port [all_outputs] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set buffer [get_cells -of_objects $driver]
  if {[get_property $buffer ref_name] ni $port_masters} continue
  foreach master $port_masters {
    replace_cell $buffer $master
    if {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall]) <= $port_slew} break
  }
  set_dont_touch $buffer
  dict incr port_sizes $master
}
if {[dict size $port_sizes] == 0} {
  utl::error FLW 83 "No output port has a buffer to size."
}
utl::info FLW 84 "Output buffers: [join [lmap {master count} $port_sizes {format "%d %s" $count $master}] {, }]."

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/3_place.endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $build_dir/3_place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place.drv.rpt

save_step 3_place
