# ============================================================================
# eco_edit.tcl : new register cones into the start database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/routed.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/eco_settings.tcl

set clock_tree_built 1
load_eco_step 0_start
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer [lsort [array names eco_route_adjustment]] {
  set_global_routing_layer_adjustment $layer $eco_route_adjustment($layer)
}
set block [ord::get_db_block]

eco::write_start $build_dir/0_start.cells

# ============================================================================
# Changed ends
# ============================================================================

eco::read_netlist new $env(ECO_NETLIST)
eco::read_netlist old $env(ECO_REFERENCE)
eco::index_database
eco::number_database

lassign [eco::changed_ends $env(ECO_REGISTERS) $env(ECO_POINTS)] changed reasons
eco::report_changed $changed $reasons $env(ECO_REGISTERS)

# ============================================================================
# Edits
# ============================================================================

remove_fillers
global_route -start_incremental

set orphans [eco::rewire_ends $changed]
lappend orphans {*}[eco::remove_registers]
set swept [eco::sweep $orphans]

# Taps stay at the drivers that they buffer; other new cells start between
# their pins
set new_flops [lmap item $eco::new_flops {lindex $item 0}]
eco::seed_locations [concat $eco::new_cells $new_flops]
eco::hook_new_flops
set added [concat $eco::new_cells $eco::tap_cells $new_flops]
if {$eco_block_diodes} {
  lappend added {*}[eco::add_block_diodes [concat $eco::new_cells $eco::tap_cells]]
}
eco::legalize $added
check_placement

# Wires of every net whose pins changed are routed anew
set rerouted 0
foreach name [array names eco::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental

filler_placement $fill_cells
global_connect

save_step 1_edit

# ============================================================================
# Record
# ============================================================================

set kept_registers [eco::registers new]
set gone_registers [lmap base [dict keys [eco::registers old]] {
  expr {[dict exists $kept_registers $base] ? [continue] : $base}
}]
set record [open $build_dir/1_edit.txt w]
puts $record [format "%-22s%d" "changed registers:" [dict size $reasons]]
dict for {base why} $reasons {
  puts $record "  [eco::plain $base]: [join [lsort -unique $why] {, }]"
}
puts $record [format "%-22s%d (%s)" "removed registers:" [llength $gone_registers] [eco::plain_list $gone_registers]]
puts $record [format "%-22s%d (%s)" "chain followers:" [llength $eco::chain_changed] [eco::plain_list $eco::chain_changed]]
puts $record [format "%-22s%d" "start nets reused:" $eco::reused]
puts $record [format "%-22s%d (%s)" "cells swept:" $swept [eco::format_counts $eco::removed]]
puts $record [format "%-22s%d, %d of them with wires removed" "nets touched:" [array size eco::touched] $rerouted]
close $record

# What the frozen check of sign-off will see change: registers whose logic
# changed or that follow a new flop in a chain, and the clock tree's new
# sinks and buffers
set stream [open $build_dir/1_edit.frozen w]
puts $stream [list logic [lsort -unique [concat [dict keys $reasons] $eco::chain_changed]]]
puts $stream [list clock_tree [lmap inst [concat $eco::clock_cells $new_flops] {$inst getName}]]
close $stream

set stream [open $build_dir/1_edit.nets w]
puts $stream [join [lsort [array names eco::touched]] "\n"]
close $stream

utl::info FLW 121 "ECO edits: [llength $added] cells added, $swept swept, [array size eco::touched] nets touched."
