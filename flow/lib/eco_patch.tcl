# ============================================================================
# eco_patch.tcl : changed logic as a module for the spare cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/lib/eco_spares.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/eco_settings.tcl

set clock_tree_built 1
load_eco_step 0_start

# ============================================================================
# Changed ends
# ============================================================================

eco::read_netlist new $env(ECO_NETLIST)
eco::read_netlist old $env(ECO_REFERENCE)
eco::read_functions $env(SLOW_LIB)
eco::index_database
eco::number_database
eco::index_signatures

lassign [eco::changed_ends $env(ECO_REGISTERS) $env(ECO_POINTS)] changed reasons
eco::report_changed $changed $reasons $env(ECO_REGISTERS)
lassign [eco::reconcile_gates] pairs gate_ends hold_ends

# ============================================================================
# Patch module
# ============================================================================

eco::build_patch $changed $pairs $gate_ends $hold_ends

set out $env(PATCH_DIR)
file mkdir $out
eco::write_patch $out/patch.v $out/patch.ports

# The kinds that synthesis may map the patch onto
set stream [open $out/spare_cells w]
puts $stream [join [lmap {kind cell} $spare_kinds {set cell}] " "]
close $stream

set record [open $out/patch.txt w]
puts $record [format "%-22s%d" "changed registers:" [dict size $reasons]]
dict for {base why} $reasons {
  puts $record "  [eco::plain $base]: [join [lsort -unique $why] {, }]"
}
puts $record [format "%-22s%d" "gates matched:" [dict size $pairs]]
foreach {key enables} $gate_ends {
  puts $record [format "%-22s%s (%d enables)" "gate enable changed:" [eco::plain [lindex $key 0]] [llength $enables]]
}
set held [lmap {key end} $hold_ends {expr {[lindex $end 2] ne "" ? [lindex $key 0] : [continue]}}]
puts $record [format "%-22s%d (%s)" "held through D:" [llength $held] [eco::plain_list $held]]
puts $record [format "%-22s%d" "start nets read:" [dict size $eco::patch_inputs]]
puts $record [format "%-22s%d" "patch outputs:" [dict size $eco::patch_outputs]]
puts $record [format "%-22s%d (full library)" "copied cells:" [llength $eco::patch_cells]]
puts $record [format "%-22s%d (%s)" "new registers:" [llength $eco::patch_flops] [eco::plain_list $eco::patch_flops]]
close $record

# New registers would take spare flops, which this flow does not wire yet
if {[llength $eco::patch_flops] > 0} {
  puts "FAIL eco-patch: [llength $eco::patch_flops] new registers ([eco::plain_list $eco::patch_flops]), and spare flops are not taken"
  exit 1
}
utl::info FLW 140 "Patch: [llength $eco::patch_cells] copied cells, [dict size $eco::patch_inputs] inputs, [dict size $eco::patch_outputs] outputs."
