# ============================================================================
# handoff_sdc.tcl : one mode's constraints written out for a level
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$level/setup.tcl

read_libraries
if {$level eq "maar_dc"} {
  read_lef     $aperture_lef
  read_liberty $aperture_lib
}
read_db $build_dir/6_final.odb

# The budgets count from the register nearest the mean clock arrival, which
# must be chosen on extracted wires as sign-off chooses it. On estimates the
# partition's choice moved its setup slack by 32 ps.
extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)

# The mode files source the level's shared file and the budget helper, and
# are written back as one plain file.
set clock_tree_built 1
read_constraints

write_sdc $env(SDC_OUT)

report_worst_slack -max
report_worst_slack -min
