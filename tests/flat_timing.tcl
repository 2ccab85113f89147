# ============================================================================
# flat_timing.tcl : core clock and slack across both levels
# ============================================================================

set views_dir $env(APERTURE_VIEWS)
set flat_dir  $env(FLAT_DIR)
set mode      $env(MODE)
set corner    $env(CORNER)

# ============================================================================
# Top netlist and parasitics
# ============================================================================

# One corner in each session, as sign-off times them
set cell_libs [dict create slow $env(SLOW_LIB)      fast $env(FAST_LIB)]
set sram_libs [dict create slow $env(SRAM_SLOW_LIB) fast $env(SRAM_FAST_LIB)]

read_lef     $env(TECH_LEF)
read_lef     $env(CELL_LEF)
read_lef     $env(SRAM_LEF)
read_lef     $views_dir/dc_aperture.lef
read_liberty [dict get $cell_libs $corner]
read_liberty [dict get $sram_libs $corner]
read_db      $env(TOP_DB)

# The extraction rules are the same at both corners
set top_netlist $flat_dir/maar_dc_${mode}_${corner}.v
set top_spef    $flat_dir/maar_dc_${mode}_${corner}.spef
write_verilog $top_netlist
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $top_spef

# ============================================================================
# Flat design
# ============================================================================

# Both netlists replace the routed top. The hierarchy is kept so that each
# partition's SPEF can be read under its instance path.
read_verilog $views_dir/dc_aperture.v
read_verilog $top_netlist
link_design -hier maar_dc

read_spef $top_spef
foreach instance {u_ap0 u_ap1 u_ap2 u_ap3} {
  read_spef -path $instance $views_dir/dc_aperture_$corner.spef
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

set setup [worst_slack -max]
set hold  [worst_slack -min]

# The insertion and skew limits serve the framer's sampling of the east
# outputs, so they bind in the modes that run the core clock at speed. In
# shift the ring registers hang on clk behind the ring clock mux.
set insertion_limit [expr {[info exists env(INSERTION_LIMIT)] ? $env(INSERTION_LIMIT) : 5.1}]
set skew_limit      [expr {[info exists env(SKEW_LIMIT)]      ? $env(SKEW_LIMIT)      : 0.7}]
set misses {}
if {$mode in {func mbist}} {
  if {$latest > $insertion_limit} {
    lappend misses [format "insertion over %.3f ns" $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "skew over %.3f ns" $skew_limit]
  }
}
if {$setup < 0} {
  lappend misses "setup"
}
if {$hold < 0} {
  lappend misses "hold"
}

set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
puts [format "%s %-5s %-4s %5d registers, insertion %.3f to %.3f ns, skew %.3f ns, setup %+.3f ns, hold %+.3f ns%s" \
  $verdict $mode $corner [llength $arrivals] $earliest $latest $skew $setup $hold \
  [expr {[llength $misses] ? " ([join $misses {, }])" : ""}]]
exit [expr {[llength $misses] > 0}]
