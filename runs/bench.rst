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

4. Run B6: second review and the partition's checks
====================================================

Run B6 (bench of commit c05f7e7, RTL of commit aa5dac0) follows the rules
that the second plan review brought: the reference is taken from the
reference model's own ``ref_index``, and the seven directed runs of that
review are folded into the twelve judged runs as phases after a full reset
of the design and the model. The partition's coverage and mutants run only
the workload run on ``u_ap0``, so a second phase of that run exercises
every register of aperture 0, its selector limits, overdrive, both resets
against its writes, and MBIST. All nineteen run names pass alone in the
simulator, and the sign-off command passes ``design`` and ``bench`` (16 of
16 items). The figures are listed below.

=====================================  ===========  ==========  ==========
Figure                                 Bar          Before B6   B6
=====================================  ===========  ==========  ==========
Partition coverage, lines              90%          89.8%       97.2%
Partition coverage, branches           90%          84.8%       95.9%
Partition mutants, all modules         85%          20 of 30    23 of 30
Partition mutants, control logic       70%          13 of 20    17 of 20
Top coverage, lines and branches       90%          n/a         98.0%, 96.4%
Top mutants, all and control           26, 14       n/a         27, 16
=====================================  ===========  ==========  ==========

The partition's mutant bar is missed. Four survivors have no input that
tells them from the design, by the ranges of the specification: bit 1 of
the tracker's step (a second crossing after a wrap needs a step of 0.25
sample, and the step is at most 0.12), bit 10 of the amplitude (at most
about 640), a constant of the window on an erased word (its samples are
always skipped) and the stale acknowledge of the ring node (no 16-cycle
core reset meets a request still high). Three more are argued but not
proved: the Farrow's ``t1`` without reset, the estimator's clock gate and
enable, and ``s1_positive``, which one run proved equivalent and the next
left undecided. No survivor was removed by a change of the design or of
the draw.

5. Open
=======

- The partition's mutants stand at 23 of 30 against 85%, as above.
- ``ref_offset`` alone with ``+seed=2`` makes 5 decision errors after lock,
  and with aperture 0 starting as the reference the reference moved
  0, 3, 0, 2 within 2,600 cycles: a weak reference can be handed back to
  the aperture that is still out of line.
- Uncovered and not reachable within the specified ranges: the Farrow's
  shift and output limits, the window's selector clamp and its -2 lane
  case, and the collar's fail capture (the kit's SRAM model is ideal; the
  netlist MBIST run with a defective model covers it). The write path
  behind the register clock gate's scan enable, and a new frame while the
  last acknowledge is still high, are not reached either.
