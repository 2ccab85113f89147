# ============================================================================
# eco_timing.tcl : setup and hold of one mode after the ECO
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/eco_settings.tcl

set mode $env(MODE)
set clock_tree_built 1
load_eco_step 6_final

extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_corner_slack

set setup [worst_slack -max -corner slow]
set hold  [worst_slack -min -corner fast]
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $build_dir/timing_$mode.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $build_dir/timing_$mode.hold.rpt

set verdict [expr {$setup >= $eco_setup_target && $hold >= $eco_hold_target ? "PASS" : "FAIL"}]
puts [format "%s %s: setup %.3f ns at the slow corner (at least %.2f), hold %.3f ns at the fast corner (at least %.2f)" \
  $verdict $mode $setup $eco_setup_target $hold $eco_hold_target]
