# ============================================================================
# eco_route.tcl : detailed route of the ECO's nets
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/eco_settings.tcl

set clock_tree_built 1
load_eco_step 1_edit
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/2_route.drc.rpt -verbose 1

check_routed_design 2_route

save_step 2_route

utl::info FLW 122 "Router DRC violations after the ECO route: [eco::drc_count $build_dir/2_route.drc.rpt]."
