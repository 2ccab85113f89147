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

3. Mutants and coverage
=======================

Run B5 (bench of commit f248561) added checks for the mutants that survived
the first mutant run, which caught 23 of 30 over all modules in 658 s. The
results are listed below.

=====================================  ===========  ==========  ==========
Figure                                 Bar          First run   B5
=====================================  ===========  ==========  ==========
Mutants caught, all modules            26 of 30     23          27
Mutants caught, control logic          14 of 20     16          17
Line coverage                          90%          97.0%       97.3%
Branch coverage                        90%          93.8%       95.3%
=====================================  ===========  ==========  ==========

The new checks write every read-write register of every node with three
patterns and read it back, check the fill flag against the model through a
refill at the largest offset, drive the loop filter into both output limits
in a new run (``loop_limits``) and hold ``test_mode`` for 200 cycles of
traffic in the MBIST run.

4. Open
=======

- Survivors 2, 28 and 30 in the power estimator and 91 to 93 in control
  logic were not answered. Survivors 2 and 28 look redundant but the proof
  was left undecided; 30 starts a division with stale values at each
  restart, and no output that shows it was found.
- No run reaches the phase register's shift of -2, so the window's tenth
  sample is not checked against the model. The shift-limit branches of the
  phase register cannot be reached within the specified ranges.
- Gate-level simulation on the synthesized and final netlists has not run.
