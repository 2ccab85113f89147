# ============================================================================
# eco.tcl : dc_aperture ECO on a saved step
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/dc_aperture/setup.tcl

set base $env(ECO_BASE)
set clock_tree_built 1
load_step $base
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Edits
# ============================================================================

foreach script $env(ECO_SCRIPTS) {
  source $script
}

# ============================================================================
# Legalize and reconnect
# ============================================================================

global_connect
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_worst_slack -max
report_worst_slack -min

save_step ${base}_eco
