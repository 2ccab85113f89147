.. ===========================================================================
.. bench.rst : testbench runs against the RTL
.. ===========================================================================

=====================================
Runs B1 to B4: testbench on the RTL
=====================================

1. Result
=========

Run B4 (sign-off command, ``--only lock,design,bench``, RTL and model of
commit cde1d44) passes every run of the bench in Verilator, 16 of 16
items, in 73 s including the build. The figures are listed below.

==========================  ==================
Figure                      Value
==========================  ==================
Line rate, workload         520.06 Mb/s
Locked window               35.8 us to 132.4 us
Workload cycles             17,496
Shared loop latency         14 cycles (limit 18)
Delay loop latency          15 cycles (limit 20)
Coverage                    passes its bars
==========================  ==================

2. Causes and fixes
===================

- B1: every register read 0 in Verilator. The synchronized reset starts low
  in two-state simulation and never falls, so registers behind a stopped
  gated clock kept their power-up values. Every clock gate now opens during
  reset (commit a42aebc).
- B2: the framer link's beats left the design one cycle after the model's.
  The specification had not fixed the packer's edges; it now registers each
  beat at edge 9 and loads the FIFO or output register at edge 10, as the
  RTL did, and the model follows (commits 5c59a13, dea69fd). A loop of
  delayed assignments in the bench fed ADC data to the last aperture only;
  it was fixed in the same round.
- B3: ten of eleven runs passed. The workload failed on one NCO drop at
  zero offset. A trace of the model showed the cause: the NCO starts at a
  phase of 0, the reference aperture's lock point lay at -0.268 samples,
  and as the trackers settled the phase drifted to the drop limit of -0.25
  at cycle 5,388. The limit is now -0.5 samples, the phase register's
  integer shift reaches -2 and the window presents ten samples (commit
  0a044f6). In a scratch copy of the model this left no drop in any zero
  offset run over twelve seeds, and the fast-transmitter run still drops
  and counts symbols.

3. Not yet run or open
======================

Mutants ran in 658 s and missed their bars; the survivors are being
answered with better tests. Gate-level simulation on the synthesized and
final netlists has not run.
