# ============================================================================
# eco_shift_hold.tcl : delay cells on the inputs timed only in shift
# ============================================================================

# In shift, test_mode routes rst_n around the reset synchronizers and clocks
# the ring receive registers from clk through the ring clock mux, against
# the tester's hold budget of 0 ns at the pins. The flow's constraints leave
# the mux free and see these paths from the ring clock's branch, so flat
# timing of release 1.4's first layouts read them 0.07 to 0.13 ns below the
# flow (rst_n to ring_reset_q -0.010 ns, ring_in_data to in_data +0.02 ns at
# the fast corner). scan_in[0] starts chain 0 on the first ring-clock flop
# of the nearest partition, which read +0.041 ns. Each of these pins takes a
# delay cell at its port,
# about 0.13 ns at the fast corner. The paths are asynchronous, run on the
# 50 ns ring clock or feed the nearest partition, so the delay costs no
# setup that binds.
set shift_delay_cell  sg13g2_dlygate4sd1_1
set shift_delay_ports [get_ports {rst_n ring_in_valid ring_in_data[*] scan_in[0]}]

set count 0
foreach port $shift_delay_ports {
  set net [get_nets -of_objects $port]
  if {[llength $net] != 1} {
    utl::error FLW 76 "No net on port [get_full_name $port]."
  }
  insert_buffer -buffer_cell $shift_delay_cell -net $net -buffer_name shift_port_delay -net_name shift_port_delay
  incr count
}
if {$count != 11} {
  utl::error FLW 77 "$count of 11 shift input ports found."
}
utl::info FLW 78 "$count delay cells at the shift-timed inputs."
