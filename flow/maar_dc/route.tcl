# ============================================================================
# route.tcl : maar_dc global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/maar_dc/setup.tcl

set clock_tree_built 1
load_level 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Global route
# ============================================================================

# Metal2 and Metal3 carry most pin access, so they keep more room in reserve
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $build_dir/5_1_grt.congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/5_1_grt.endpoints.rpt

save_step 5_1_grt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $build_dir/5_2_route.drc.rpt -verbose 1

save_step 5_2_route

# ============================================================================
# Reports
# ============================================================================

# Extraction follows the saved step, since it drops the router's patches
extract_parasitics -ext_model_file $env(RCX_RULES)
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/5_2_route.endpoints.rpt
