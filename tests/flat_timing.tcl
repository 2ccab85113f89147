# ============================================================================
# flat_timing.tcl : core clock and slack across both levels
# ============================================================================

set views_dir $env(APERTURE_VIEWS)
set flat_dir  $env(FLAT_DIR)

# ============================================================================
# Top netlist and parasitics
# ============================================================================

read_lef     $env(TECH_LEF)
read_lef     $env(CELL_LEF)
read_lef     $env(SRAM_LEF)
read_lef     $views_dir/dc_aperture.lef
read_liberty $env(SLOW_LIB)
read_liberty $env(SRAM_SLOW_LIB)
read_db      $env(TOP_DB)

write_verilog $flat_dir/maar_dc.v
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $flat_dir/maar_dc_slow.spef

# ============================================================================
# Flat design
# ============================================================================

# Both netlists replace the routed top. The hierarchy is kept so that each
# partition's SPEF can be read under its instance path.
read_verilog $views_dir/dc_aperture.v
read_verilog $flat_dir/maar_dc.v
link_design -hier maar_dc

read_spef $flat_dir/maar_dc_slow.spef
foreach instance {u_ap0 u_ap1 u_ap2 u_ap3} {
  read_spef -path $instance $views_dir/dc_aperture_slow.spef
}

set clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Core clock arrival
# ============================================================================

# The SRAMs count among the timer's registers, but they are clocked early on
# purpose, so only flops are kept.
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set flop [get_property [$pin instance] is_sequential]
  if {$flop && "clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
if {![llength $arrivals]} {
  puts "FAIL registers: clk reaches no register"
  exit 1
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0]   earliest first_pin
lassign [lindex $arrivals end] latest   last_pin
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

# ============================================================================
# Results
# ============================================================================

report_clock_latency -clock clk
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

puts [format "Registers on clk   %6d"           [llength $arrivals]]
puts [format "Insertion min      %6.3f ns  %s"  $earliest $first_pin]
puts [format "Insertion max      %6.3f ns  %s"  $latest $last_pin]
puts [format "Insertion mean     %6.3f ns"      $mean]
puts [format "Skew               %6.3f ns"      $skew]
puts [format "Setup worst slack  %6.3f ns"      [worst_slack -max]]
puts [format "Hold worst slack   %6.3f ns"      [worst_slack -min]]

set insertion_limit [expr {[info exists env(INSERTION_LIMIT)] ? $env(INSERTION_LIMIT) : 5.1}]
set skew_limit      [expr {[info exists env(SKEW_LIMIT)]      ? $env(SKEW_LIMIT)      : 0.7}]
set failures 0
foreach {name value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  puts [format "%s %s: %.3f ns, limit %.3f ns" $verdict $name $value $limit]
  incr failures [expr {$verdict eq "FAIL"}]
}
exit [expr {$failures > 0}]
