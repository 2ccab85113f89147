.. ===========================================================================
.. partition_route.rst : partition clock tree, routing and layout sign-off
.. ===========================================================================

=========================================
Runs A to H: partition tree and routing
=========================================

1. Result
=========

Run H took ``dc_aperture`` from its scan netlist through the clock tree,
routing, the scripted ECO, the GDS merge and the hand-off views. The router
reports 0 violations and no unrouted net, and the antenna check finds
nothing. The sign-off command's placement, macros, grid, routing, antenna,
clocks and electrical groups pass on ``6_final.def``. Its slack group
failed on three endpoints:

::

    setup/func/slow_1p08V_125C: -0.047756 ns, ap_index[1] to
    u_ring_node.req$_DFFE_PN0P_/D; 3 of 5769 endpoints miss

Every other mode and corner passed, with the worst hold at +0.054 ns at the
fast corner and shift setup at +15 ns.

2. Causes and fixes
===================

- Run C had 11 router violations: north-edge pins stood on the grid's
  Metal4 via stacks at the top edge. The floorplan now places the north pins
  after the grid, clear of each stack.
- Hanging each SRAM's clock pin straight on a tree net pushed two nets to a
  fanout of 9 and 11, over the library's 8. Each SRAM now has its own buffer
  taken from higher in the tree, and is clocked at 0.73 ns against about
  1.0 ns at its read capture flops.
- Sign-off found 17 ports without a buffer, so placement now buffers every
  port.
- Run G met timing only because the ring clock tree had been delayed in
  the flow, which hid a miss of 0.160 ns in the functional mode. The delay
  was taken out, and routing and the ECO now time the functional mode.
- The last miss runs from the aperture strap ``ap_index``, which is tied to
  a constant at the top but carried the strip's 5.0 ns input budget. It now
  has a 0.5 ns budget of its own (commit a8cf11d).

3. Clock tree
=============

The tree has 433 buffers in 7 levels. Insertion to the core registers is
1.05 to 1.21 ns after routing (mean 1.13 ns, spread 0.15 ns) against the
1.9 ns in the plan's budget, and 0.35 ns to the ring registers. Sign-off
measured a mean of 1.12 ns at the slow corner, 0.71 ns typical and 0.48 ns
fast, and a worst clock slew of 69 ps.

4. Not checked
==============

The three SPEF views come from one nominal extraction, so they carry
nominal parasitics at every corner. KLayout DRC, LVS and the stricter
antenna deck were not run on the GDS.
