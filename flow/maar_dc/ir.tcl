# ============================================================================
# ir.tcl : maar_dc static drop estimate, fed at the taps
# ============================================================================

source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/maar_dc/setup.tcl

set step [expr {[info exists env(IR_STEP)] ? $env(IR_STEP) : "3_place"}]
load_level $step
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Power
# ============================================================================

# The strip's cells take their power from the timer at its default activity,
# with the functional mode's constants. Each partition counts with a fixed
# share of the peak estimate until its own power run exists.
foreach inst [block_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power $aperture_power
}
report_power

# ============================================================================
# Drop
# ============================================================================

# Sources sit on the supply pins of the top layer, which are the taps alone
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set sources $build_dir/$step.$net.vsrc
  set stream  [open $sources w]
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      puts $stream [format "%.3f,%.3f,%.3f,%s" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {min([$box getDX], [$box getDY]) / double($dbu)}] $volts]
    }
  }
  close $stream

  set voltages $build_dir/$step.$net.volt.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # Worst drop at the strip's cells and at the partitions' pins, apart
  set stream [open $voltages r]
  gets $stream
  set worst [dict create cells 0.0 partitions 0.0]
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    set kind [expr {[string match u_ap? $name] ? "partitions" : "cells"}]
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
    }
  }
  close $stream
  foreach kind {cells partitions} {
    set drop [dict get $worst $kind]
    utl::info FLW 60 [format "%s %s: worst drop %.2f mV, %.2f%% of %.2f V." $net $kind \
      [expr {1e3 * $drop}] [expr {100 * $drop / $supply_volts}] $supply_volts]
  }
}
