# ============================================================================
# place.tcl : dc_aperture placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/scan.tcl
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
# Repair and legalization
# ============================================================================

# Sign-off asks for a buffer at every port that switches
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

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
