# ============================================================================
# eco_sync_hold.tcl : delay cells ahead of the synchronizers' first stages
# ============================================================================

# In shift both clock domains run on the core clock, but the top's ring_clk
# branch reaches the far partitions later than their clk pins, by more than
# the partition's own timing sees. Flat timing then missed hold into these
# stages by 19 ps, so each takes a delay cell. The crossings carry no
# functional timing, so the added delay costs nothing at speed.
set sync_delay_cell sg13g2_dlygate4sd3_1
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $sync_first_stage [$inst getName]]} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
  if {[llength $pin] != 1} {
    utl::error FLW 70 "No data pin on [$inst getName]."
  }
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $sync_delay_cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sync_delay -net_name sync_delay
  incr count
}
if {$count == 0} {
  utl::error FLW 71 "No synchronizer first stage matches $sync_first_stage."
}
utl::info FLW 72 "$count delay cells ahead of synchronizer first stages."

# Chain 0 changes from the ring clock's tree to the core clock's at one flop.
# Both trees run on one clock in shift, where the ring tree reaches its flops
# about 1.4 ns before the core tree, and the functional constraints that the
# flow repairs against see no hold check between them. The first core flop
# after the ring flops takes a delay cell.
set crossings 0
foreach inst [[ord::get_db_block] getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set driver [[$data getNet] getFirstOutput]
  for {set depth 0} {$depth < 8 && $driver ne "NULL"} {incr depth} {
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} break
    set input [$source findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set driver "NULL"
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} continue
  if {[clock_root [$driver getInst]] eq [clock_root $inst]} continue
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == SCD"]
  insert_buffer -buffer_cell $sync_delay_cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name shift_delay -net_name shift_delay
  utl::info FLW 74 "Delay cell ahead of [$inst getName], whose chain changes clock there."
  incr crossings
}
if {$crossings == 0} {
  utl::error FLW 75 "No scan chain changes clock."
}
