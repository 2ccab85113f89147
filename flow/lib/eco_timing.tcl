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

# Paths through the spares that the patch took, against the same aim
set patch_pins {}
if {[file exists $build_dir/patch/binding.txt]} {
  source $flow_dir/lib/eco_spares.tcl
  dict for {cell spare} [eco::read_binding $build_dir/patch/binding.txt] {
    foreach pin [get_pins -quiet $spare/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend patch_pins $pin
      }
    }
  }
}
if {[llength $patch_pins] > 0} {
  set worst ""
  set worst_hold ""
  foreach path [find_timing_paths -through $patch_pins -path_delay max -corner slow -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  foreach path [find_timing_paths -through $patch_pins -path_delay min -corner fast -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst_hold eq "" || $slack < $worst_hold} {
      set worst_hold $slack
    }
  }
  report_checks -through $patch_pins -path_delay max -corner slow -fields {slew cap fanout} > $build_dir/timing_$mode.patch.rpt
  puts [format "Patch paths %s: setup %.3f ns at the slow corner to %s, hold %.3f ns at the fast corner" \
    $mode $worst $endpoint $worst_hold]
}

set verdict [expr {$setup >= $eco_setup_target && $hold >= $eco_hold_target ? "PASS" : "FAIL"}]
puts [format "%s %s: setup %.3f ns at the slow corner (at least %.2f), hold %.3f ns at the fast corner (at least %.2f)" \
  $verdict $mode $setup $eco_setup_target $hold $eco_hold_target]
