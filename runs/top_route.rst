.. ===========================================================================
.. top_route.rst : top placement on the partition views and first route
.. ===========================================================================

===========================================
Runs P2, P3 and R1: top placement and route
===========================================

1. Placement
============

P2 placed the top on a provisional partition abstract and missed by
1.94 ns (TNS -22.24 ns). Most failing endpoints were test-control paths:
scan enable pins and the partitions' reset pins through the test-mode reset
bypass, which the flow's constraints timed at the core period with a
1.9 ns input delay, although sign-off times them at the 40 ns shift period
or holds them constant. The flow now gives them small budgets, as the
partition's flow does. The slicer's multiply and saturate missed by
0.41 ns and met after timing repair at placement.

P3 placed the top on the partition's routed views: WNS +0.35 ns at the slow
corner with ideal clocks (+0.28 ns in the CI run of a clean checkout). The
strip holds the top's cells at about 67% utilization.

2. Grid
=======

The first grid fed the strip's rails only where a strap of the same net
crossed them, every 40 um, and the slicer's cluster draws about 3 W/mm2 at
default activity. The flow's own drop analysis, with the ten north taps as
the only sources, gave 1.83% on VDD and 3.20% on VSS for the strip's cells.
A Metal4 and Metal5 mesh joining the rails to the straps brought this to
0.54% and 0.47%, within the top's share of 0.6%. These are estimates at
default activity on the provisional abstract, not the sign-off ir check.

3. First route
==============

R1 routed the top with 0 router violations, but global routing overflowed
by about 24,700 tracks (Metal3 most), and the detours left the MBIST
controller's address and phase registers up to 5.96 ns late (TNS -69.73 ns,
hold -0.34 ns at the slow corner). The cause is the density of the 143 um
strip, made worse by the grid's mesh, which roughly doubled the overflow.
A taller strip, a lighter mesh over the MBIST and test logic, or a
placement region that spreads the MBIST controller are the next steps; none
was run in this round.

4. Clock tree and flat timing (run FL1)
=======================================

The tree builder runs the trunk along the west margin to the strip. The
project's flat script (``make flat``) links the top's routed netlist of R1
and the partition's final netlist in each of the four instances, with the
top's extracted parasitics and the partition's slow-corner SPEF, and reads
the functional constraints with propagated clocks. At the slow corner it
gives the figures below.

============================  =====================  ==========
Figure                        Value                  Limit
============================  =====================  ==========
Flops on clk, both levels     11,978
Insertion, min / mean / max   2.521 / 2.728 / 3.171  5.1 ns
Skew                          0.650 ns               0.7 ns
Setup, worst flat slack       -0.570 ns (slicer)     0
Hold, worst flat slack        -0.259 ns (MBIST pin)  0
============================  =====================  ==========

The SRAM clock pins are left out of the skew, because the partition clocks
them ahead of their read capture flops on purpose; with them counted the
spread is 0.709 ns. The top's route had no repair after routing, which the
setup and hold figures show. The script failed with exit 1 when given an
insertion limit of 3.0 ns or a skew limit of 0.6 ns.
