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

5. Run B7: partition survivors, reset sweep and seeds
=====================================================

Run B7 (bench of this change, RTL of commit aa5dac0) answers the
partition's survivors with new checks, sweeps both resets over ring
accesses, and runs the two alignment runs over 24 seeds each.

5.1 Survivors
-------------

The stale acknowledge of the ring node (survivor 7) answers a request that
is still high when the core leaves reset. A core reset of the minimum
length never gets there. It holds the ready flag low for more than three
ring cycles, so the node cuts its handshake and lowers the request, and the
core's request synchronizer, which the reset clears, samples it low again.
A 1 ns pulse on ``rst_n`` half a nanosecond after the node's request keeps
the ready flag low until the sixth core edge, before the next ring edge.
The node then goes on waiting, and the core leaves reset with the request
high. ``aperture_zero`` (node 1) and ``reset_repeat`` (top node) now make
this access and expect ``error`` at the normal latency, the register at
its default and ``STATUS.reset`` set. Without the stale acknowledge the
node waits for good and every later frame is lost, which also catches the
control mutant that keeps ``req_seen`` low. The same phase now cuts
aperture 0 off for 600 words with ``ERASE_LIMIT`` at 255, runs it with
``WCFG`` at 0x0FFF and full-scale samples without overrange flags, and
sets ``ERASE_LIMIT`` to 0.

The six other survivors were each put into a scratch copy of the RTL and
run through all twelve judged runs, with every phase, and through the
workload run from a random two-state start in the simulator. Every run
passed on every copy. The reasons are listed below.

===========  ==========================================  =============================================
Survivor     Change                                      Why no input tells it apart
===========  ==========================================  =============================================
2            tracker step bit 1 stuck at 0 where the     It acts only in the cycle after a step of -1,
             pending selector is formed                  and only if the offset crosses a limit again
                                                         in it. That needs a filter output of at least
                                                         16,384 (0.25 sample) in one cycle. The largest
                                                         is 2 x 6 x 640 = 7,680 at ``TRACK_SHIFT`` 0.
5            ``t1`` of lane 2 without reset              Its only reader multiplies it by ``mu3``,
                                                         which the reset clears, and a clock edge in
                                                         reset loads it with 0.
9            estimator clock gate always open            The gate closes only with every valid flag
                                                         of the estimator clear. The registers that
                                                         then still load hold data that no valid flag
                                                         selects, and a restart clears the flags.
10           amplitude bit 10 stuck at 0 in the          The amplitude is a block mean of interpolants,
             weighting's level                           which are at most 1.25 x 512 = 640.
19           window sample 4 instead of 0 where the      Such a sample is always skipped, and no
             read is not enabled                         output uses a skipped interpolant.
31           ``s1_positive[0]`` cleared at a restart     The same edge clears ``s1_valid``, and the
                                                         next edge loads the register again.
===========  ==========================================  =============================================

The interpolant bound holds at every phase: a cubic Lagrange interpolant
between the middle two of four samples weights them by at most 1.25 in
sum, and every sample lies within -512 to 511. The tracker sees at most
two on-time symbols a cycle with a level step of at most 6.

5.2 Reset sweep
---------------

The phase ``reset_sweep`` starts each reset at exactly its minimum length
(core reset, ring reset, both) in every ring cycle of a write and of a
read at node 1 and at the top node, and in every core cycle from 20 before
the node's request to 28 after it, 1,128 points in all. The outcomes that
each point accepts are given in the testbench's description. ``make
reset_sweep`` runs it from a random two-state start, once with both resets
together at power-up and every point, and once each with the core reset or
the ring reset alone first and every seventh point. As a third phase of
``ring_reset`` it takes every seventh point (160). The results are listed
below.

============================  ==========  ==========  ========  ==========
Pass                          Points      ``done``    Error     Lost
============================  ==========  ==========  ========  ==========
Together, every point         1,128       276         132       720
Core first, every seventh     160         38          19        103
Ring first, every seventh     160         38          19        103
============================  ==========  ==========  ========  ==========

The frame after a ring reset always came back shorter and marked
``error``, because its first byte met the ring logic still in reset. The
sweep was seen to fail on a scratch copy of the ring node whose frame store
the ring reset clears, the fault of review case S2::

    FAIL reset_sweep together: exit 0, ERROR 898578.1 ns cycle 116820: ring
    reset 608.1 ns into a write of node 1: register 04 reads 0a5c, reply none,
    request captured by the core

5.3 Alignment seeds
-------------------

``make ref_seeds`` runs ``ref_offset`` and ``ref_fade`` alone with seeds 1
to 24 and fails today, as the lines below show. ``ref_offset`` fails with
seeds 2, 8, 9, 15 and 24, and ``ref_fade`` with seed 6. Verilator gives the
same errors for every seed. The target was also seen to fail on a missing
file list, an unknown run name and fewer than 20 seeds. The failing seeds
stay runs by name and seed until the design is fixed.

::

    FAIL ref_offset seed 2: exit 0, ERROR 78178.1 ns cycle 10164: 5 decision errors, 0 allowed
    FAIL ref_offset seed 8: exit 0, ERROR 78178.1 ns cycle 10164: 1 decision errors, 0 allowed
    FAIL ref_offset seed 24: exit 0, ERROR 78178.1 ns cycle 10164: 7 decision errors, 0 allowed
    FAIL ref_fade seed 6: exit 0, ERROR 102878.1 ns cycle 13375: 6 decision errors, 4 allowed
    PASS ref_fade seed 16: decision errors 4

5.4 Figures
-----------

The figures are listed below.

=====================================  ===========  ==========  ==========
Figure                                 Bar          B6          B7
=====================================  ===========  ==========  ==========
Partition coverage, lines              90%          97.2%       97.4%
Partition coverage, branches           90%          95.9%       96.3%
Partition mutants, all modules         85%          23 of 30    24 of 30
Partition mutants, control logic       70%          17 of 20    18 of 20
Top coverage, lines                    90%          98.0%       98.4%
Top coverage, branches                 90%          96.4%       96.8%
Top mutants, all and control           26, 14       27, 16      27, 17
Partition's run (``workload``)         40 s         3.5 s       3.4 s
Top's twelve runs together             40 s         18.0 s      22 to 25 s
``ring_reset`` run                                  2.4 s       6.8 to 7.8 s
``make reset_sweep``                                n/a         248 s
``make ref_seeds``                                  n/a         80 s
=====================================  ===========  ==========  ==========

Run times are Verilator's wall times in the sign-off command, and the
simulator's for the two make targets. The partition's mutant bar is still
missed by two, since no input reaches the last six survivors.

6. Run B8: survivors cycle by cycle and the late reference
==========================================================

Run B8 (bench of this change, RTL of commit c387a49, the RTL of release
run W7) compares the six partition survivors of W7 with the design in
every cycle, and adds the late reference to the judged runs.

6.1 Survivors cycle by cycle
----------------------------

The repeat command of each survivor (2, 5, 9, 10, 19 and 31) passes again,
with a log equal to the one of W7. The sign-off command runs a partition
mutant only through the partition's own judged run (``workload``). For the
comparison the mutated design of W7 was built in Verilator with the
options of its mutant runs and a scratch copy of this testbench (with
``ref_late``), which writes every output port of the four partitions to a
text file at each falling ``clk`` edge. The ring ports, which change on
``ring_clk``, are sampled there too. They hold each value for six ``clk``
cycles or more, so none is missed. Each survivor and a mutant number that
selects no mutant were run through all twelve judged runs, seed 1, and the
files were compared line by line. The mutated design stands in for all
four partitions in that build, so ``u_ap1`` to ``u_ap3`` were compared as
well as ``u_ap0``.

No output port of any partition differs in any cycle, with its valid flag
high or low, for any of the six survivors. The cycles compared are listed
below.

===============  ==========  ==========================================
Judged run       Cycles      Cycles with a differing port, each survivor
===============  ==========  ==========================================
``workload``     126,277     0
``track_steps``  30,242      0
``slow_tx``      16,936      0
``fast_tx``      26,999      0
``stalls``       11,470      0
``handover``     32,088      0
``gaps``         40,513      0
``ring_reset``   362,308     0
``core_reset``   53,097      0
``registers``    189,973     0
``loop_limits``  30,346      0
``mbist``        31,061      0
Total            951,310     0
===============  ==========  ==========================================

The comparison was seen to find a change. The caught mutants 0 (a window
sample bit stuck at 1) and 6 (the buffer's read valid stuck at 1) differ
from the design in 56,579 and 22,218 cycles of ``workload``, from cycles
3,280 (``wsmp_data`` of aperture 3) and 17,588 (``ring_out_data`` of every
partition).

Because no port shows any of the six, even where its valid flag is low,
no behaviour of a port with its valid flag low was added to the
interface description and no check was added for them. The reasons of
section 5.1 stand. Each survivor changes only state that no output reads
within the specified ranges or that the next edge overwrites, so no
check at the partition's ports can catch it with these stimuli.

6.2 Late reference
------------------

The new phase ``ref_late`` sets equal amplitudes and the skews of
``ref_fade``, so aperture 0, with the smallest ``COARSE`` (167 words),
fills first and is the first reference. Its path is two samples (one
symbol) longer than its ``COARSE`` gives. The phase first requires the
model's first usable aperture to be aperture 0 alone and the reference to
stay on it, then checks as ``ref_offset`` does: every aperture usable, all
four within a quarter sample of a common symbol phase, aperture 0's weight
at least half of the others', and no decision error after lock. It runs
as the third phase of ``loop_limits`` and alone by its name, so ``make
ref_seeds REF_TESTS=ref_late`` sweeps it.

On the RTL of commit c387a49 it fails with 23 of 24 seeds and passes with
seed 22 only. Every failing seed has decision errors after lock (2 to 1,303), 20
of them leave the apertures 0.26 to 1.80 samples apart, and seeds 7, 10,
16 and 17 also leave aperture 0's weight below half of the others'.
Verilator gives the same errors as the simulator for seed 1 (6.4). Some
lines of the sweep are shown below.

::

    FAIL ref_late seed 1: exit 0, ERROR 77378.1 ns cycle 10060: after acquisition: the apertures' symbols lie 0.33 samples apart
    FAIL ref_late seed 2: exit 0, ERROR 85978.1 ns cycle 11178: 17 decision errors, 0 allowed
    FAIL ref_late seed 15: exit 0, ERROR 90278.1 ns cycle 11737: after acquisition: the apertures' symbols lie 1.80 samples apart
    PASS ref_late seed 22: decision errors 0

With seed 24 the residuals after acquisition are -1.15 (aperture 0) and
-1.50 to -2.10 (the others), and every weight is 3 or 4.

On the RTL of commit ca30035 (alignment attempt 4) the same sweep passes
all 24 seeds with no decision error after lock, and ``make ref_seeds`` now
sweeps ``ref_late`` beside ``ref_offset`` and ``ref_fade``.

6.3 New check and its failure
-----------------------------

The phase's one new check, that aperture 0 alone is the first usable
aperture and the reference, was seen to fail in a scratch copy of the
testbench that brings the phase up with the skews of ``ref_offset``
instead, where aperture 3 fills first::

    ERROR 25656.7 ns cycle 3335: first usable apertures 1000, then reference 3: aperture 0 is not the first reference

The alignment, weight and decision checks are those of ``ref_offset`` and
failed on the RTL of commit c387a49 as shown in 6.2.

6.4 Run times
-------------

The twelve judged runs were timed one after another from a Verilator
build of this bench with the options of the sign-off command, seed 1.
Together they take 22.5 s against the bar of 40 s. The times are listed
below.

===============  ==========  ==========
Judged run       Wall time   Result
===============  ==========  ==========
``workload``     2.98 s      pass
``track_steps``  0.66 s      pass
``slow_tx``      0.45 s      pass
``fast_tx``      1.10 s      pass
``stalls``       0.42 s      pass
``handover``     0.85 s      pass
``gaps``         1.36 s      pass
``ring_reset``   8.81 s      pass
``core_reset``   1.24 s      pass
``registers``    3.25 s      pass
``loop_limits``  0.88 s      fail (``ref_late``)
``mbist``        0.51 s      pass
Total            22.5 s
===============  ==========  ==========

``loop_limits`` fails in its third phase with the errors of the simulator's
seed 1 run::

    ERROR 231278.1 ns cycle 30067: after acquisition: the apertures' symbols lie 0.33 samples apart
    ERROR 233428.1 ns cycle 30347: 4 decision errors, 0 allowed

The Verilator build itself took 26 min and the simulator's ``make
ref_seeds REF_TESTS=ref_late`` 38 s.

7. Run B9: design review runs
=============================

Run B9 (bench of this change, RTL and model of commit ca30035) settles
findings R1 to R6 of the review of the redesigned acquisition with eleven
runs of the bench and a probe of the reciprocal. ``make review_runs`` runs
each of the eleven with seeds 1 to 3 and then the probe, in 82 s at two
threads, and fails on the R2 runs and one seed of ``zero_weight``. The
runs and their probes reach inside the design, which the judged bench may
not, so they build only with ``tests/review/files.f``, which defines
``DC_REVIEW_PROBES``; the judged runs do not arm the checks of 7.1. The runs judge the design against the
specification, and against the bench's usual allowance of 4 decision errors
after lock where an aperture's level changes.

7.1 Probes
----------

Every review run arms two checks on every core cycle. The first is that an
aperture's ``wsmp_weight`` is 0 unless the aperture was joined in the cycle
before, or usable and the reference two cycles before (the weight port
register and the registered reference flag). The second is that the weight
sum is 0 for no more than 4 cycles while any aperture is usable.
``weight_probe`` drives the same noiseless samples into all four apertures
with every tracker held, so that their interpolants agree exactly. It then
compares each normalized lane of the slicer's first stage with aperture 0's
interpolant three edges earlier, allowing 1.6% for the reciprocal, one LSB
of truncation per weighted sample in the sum (16 / ``W`` each) and 2. It
runs through the joins at start, a leave and a return of aperture 2, and 400
weights forced into the weight select of random apertures on random cycles.
The reciprocal probe (``tests/recip``) sets every weight sum from 0 to 1020
on the slicer alone and compares ``rw / 2^sw`` with 16 / ``W``.

7.2 Results
-----------

The results over seeds 1 to 3 are listed below.

=======  ==================  =====  ========  =============================================
Finding  Test                Seeds  Result    Figures
=======  ==================  =====  ========  =============================================
R1       unequal_amplitudes  1-3    pass      0, 2, 0 errors; apertures at 0, -6, 0, -6 dB
R1       fade_step           1-3    pass      0 errors in 4,000 cycles after a 6 dB step
R1       join_leave          1-3    pass      0 errors at the leave and at the join
R2       weak_slow_tx        1-3    **miss**  826, 1,460, 866 errors; alignment lost twice
R2       weak_fast_tx        1-3    **miss**  533, 574, 621 errors; 18, 17, 20 drops
R3       weight_probe        1-3    pass      60,311 lanes compared, 0 outside, worst 2.6%
R3       every run           1-3    pass      0 weight port misses, empty sum at most 3 cycles
R4       recip               all W  pass      worst 1.367% (W 519), mean 0.417%, jump 1.848%
R5       noisy_join          1-3    pass      held out as specified; WINIT 40 admits (41)
R5       early_join          1-3    pass      joined within 0.003, 0.045, 0.074 samples
R6       early_ref_fade      1-3    pass      aperture 0 takes over, empty sum 3 cycles
R6       zero_weight         1-3    **miss**  seed 1: 8 errors, 4 allowed; weight 1, not 0
R6       leave_return        1-3    pass      out until a computed weight, back at 81
=======  ==================  =====  ========  =============================================

R1. The slicer keeps its levels with unequal amplitudes. Seed 2 shows 2
errors in each of the three runs, all outside the windows after the step,
the leave and the join, which add none.

R2. With the reference alone at -6 dB (amplitude 55, noise 4) the loop
does not hold a transmitter 500 ppm slow or fast. The decisions first align
1,493 to 1,545 cycles after the streams start, lose alignment two or three
times, and show 533 to 1,460 errors. A scratch copy at the full amplitude
of 110 alone gave 0 errors, so the miss follows the amplitude, as R2
predicts, and not the aperture count. The specification does not name a
lowest usable amplitude, so -6 dB was taken.

R3. The reciprocal is aligned with the lane sums in every cycle, under
joins, leaves and forced weights alike, and no aperture outside the sum
puts a weight on its port. The worst deviation of 2.6% is the truncation
of the weighted samples at small weight sums.

R4. The table meets the specification: within 1.6% for every ``W``, exact
at the powers of two, and ``rw`` 128 with ``sw`` 11 at ``W`` = 0. The error
steps by up to 1.848% between adjacent sums (655 and 656), which moves the
levels by that much when a weight load crosses the step.

R5. With noise 25 on aperture 1 and the default ``WCFG``, the aperture stays
out of the sum, as specified. The host sees ``STATUS`` 0x0003 (usable and
filled) and ``WEIGHT`` 0, and nothing else tells it that the aperture is
held out. A user would expect a flag of its own. After ``WINIT`` is written
to 40 in traffic, the design of commit ca30035 still held the aperture out,
while the model joined it at weight 41: the design loaded ``WINIT`` into the
weight register only when the aperture became usable and compared with that
copy, whereas the specification and the model take the written ``WINIT``.
The estimator now weights an aperture that has not joined with the written
``WINIT`` and takes its join threshold from it, and the run passes on all
three seeds (joined at 41, 42 and 37, every beat equal to the model's). With
``WINIT`` 40 written before the streams start, a whole symbol of skew is
pulled in before the join in every seed. Seed 2 joined at weight 20, exactly
at the threshold, so the margin is small.

R6. When the reference fades before any other aperture has joined,
aperture 0 takes over at ``WINIT`` within 4 cycles, the sum is empty for 3
cycles, and every aperture joins and aligns afterwards. A reference held at
no signal for ten blocks falls to weight 1, never 0, and is back at 255
within twelve blocks. With seed 1 the 25% loss of level when it went silent
cost 8 errors against the allowance of 4, which the specification does not
bound. An aperture that leaves and returns is out of the sum until a
computed weight, more than two blocks after its return, and comes back
from ``WINIT`` (weight 81 at most from ``WINIT`` 40, against 255 before).

7.3 Checks seen to fail
-----------------------

Each new check was seen to fail on a bad input, as listed below. The
empty sum bound failed on an earlier form of ``weight_probe`` that forced
every weight to 0 at its end, and every other check in a scratch copy of
the bench or the probe outside the repository.

==========================================  =============================================
Check                                       Bad input
==========================================  =============================================
Weight port rule                            weight 40 forced on unjoined aperture 1
Empty sum bound                             all four weights forced to 0 for 20 cycles
Normalized lane against the interpolant     weight-sum register bypassed (``rw`` an edge early)
Reciprocal within 1.6%                      tolerance set to 1.0%, 49 sums fail
Reciprocal at ``W`` = 0                     expected ``rw`` set to 127
Aperture joined                             noise 25 on aperture 1 of ``unequal_amplitudes``
Decision errors after the step              fade step with the sign inverted, 9 errors
Drop counts, slow and fast                  expected counts inverted
Held out with the default ``WINIT``         noise 4 instead of 25, joined at 255
Joined within a quarter sample              window set to 0.001 samples
Never joined                                noise 25 and the default ``WINIT``
No join before the reference fades          fade 2,000 cycles later, 0111 joined
New reference                               expected aperture 2
Lowest weight                               weight 1 rejected
Restart from ``WINIT``                      ``WINIT`` left at 128, back at 210
==========================================  =============================================

The joined flag of ``leave_return`` was not seen to fail: a scratch copy
that waited only 600 cycles after the return still passed, and was not
looked into. The lock bound of the two R2 runs fired once on an earlier
form of the bench that counted from reset. The R2 runs and seed 1 of
``zero_weight`` fail on the design and stay in as misses. ``noisy_join``
failed on the RTL of commit ca30035 and passes since the estimator's fix
(R5).

8. Run B10: mutant 31
=====================

Run B10 (bench of this change, RTL and model of the main branch at commit
cc52190) catches partition mutant 31, which holds the delay tracker's
``last_code_valid`` at 1. The flag is cleared only by the core reset and
lets the correlator pair a decision with the previous one. With the
mutant, the first decision after a core reset is paired with a previous
code of 0 and adds one correlation term, but only in a tracker that is
usable, not the reference and not held at that moment. In every judged run
the reference fills first and the other apertures later, so none of them
was free at the first decision.

8.1 Phase
---------

The new phase ``equal_fill`` runs last in ``workload``. It brings the
design up from both resets with a skew of 0 words on every aperture, so
all four ``COARSE`` values are equal and the four apertures fill in the
same cycle, so apertures 1 to 3 should be usable and free when the first
decision arrives. Which tracker takes the extra term was not probed inside
the design. After the usual acquisition of 1,200 cycles and 500
cycles of counted decisions it checks the top status (all four usable,
reference by the rule) and each aperture. Every beat is compared with the
model, as in the other phases, and the phase is judged for decision
errors, slips and alignment. It takes 9,044 cycles (cycles 126,282 to
135,326 of the run).

8.2 Catch
---------

A scratch copy of the RTL in the build folder, with the register
assignment of ``last_code_valid`` replaced by ``1'b1``, was simulated with
``+test=workload`` through a scratch file list. The first two phases pass
as before. In ``equal_fill`` 169 of 5,627 beats differ from the model by
one LSB, from the 1,156th beat of the phase on. The first failing lines
are::

    ERROR 1006532.8 ns cycle 130854: beat 1156 differs from the model: design a61e at cycle 130854, model a61d at cycle 130854
    ERROR 1006555.9 ns cycle 130857: beat 1159 differs from the model: design 1ba1 at cycle 130857, model 1ba0 at cycle 130857

The decisions themselves stay correct (0 errors, 8,782 symbols checked),
so only the bit-exact comparison finds the mutant. The same run on the
design passes with 0 mismatches in 5,627 beats.

8.3 Run times
-------------

The twelve judged runs were run one after another with the simulator at
four threads, seed 1, with the command of ``make ref_seeds`` and each
run's plusarg alone. All twelve pass. The wall times below include each
run's build.

===============  ==========  ==========
Judged run       Wall time   Result
===============  ==========  ==========
``workload``     11.60 s     pass
``track_steps``  3.62 s      pass
``slow_tx``      1.96 s      pass
``fast_tx``      2.65 s      pass
``stalls``       1.95 s      pass
``handover``     2.97 s      pass
``gaps``         4.34 s      pass
``ring_reset``   23.91 s     pass
``core_reset``   4.45 s      pass
``registers``    12.12 s     pass
``loop_limits``  4.35 s      pass
``mbist``        2.25 s      pass
Total            76.2 s
===============  ==========  ==========

The sign-off bar of 40 s applies to the Verilator build, which was not
rebuilt for this run. The phase adds 9,044 cycles to the 126,277 of
``workload`` (7%), which from the times of 6.4 gives about 3.2 s for
``workload`` and 22.7 s for the twelve runs. This estimate was not
measured, and the sign-off command's mutant run was not repeated.

9. Open
=======

- The partition's mutants stood at 24 of 30 in W7 and at 25 of 30 in W8
  (RTL of commit 8a28e59), against 85%. W8's survivors are 2, 9, 19, 31
  and 33; 5 and 30 were proved equivalent there. The W7 survivors change
  no output port of any partition in any cycle of the twelve judged runs
  (6.1), compared with seed 1 and the start state of the sign-off
  command's runs only. Survivor 33 keeps the estimator's clock gate open,
  as 9 does. Survivor 31 is caught by ``equal_fill`` (section 8); the
  release run gives the count.
- ``ref_late`` failed with every seed but 22 on the RTL of commit c387a49
  (6.2), and ``ref_offset`` with seeds 2, 8, 9, 15 and 24 and ``ref_fade``
  with seed 6 (5.3). All pass on the RTL of commit ca30035.
- With the reference alone at -6 dB the loop does not hold a transmitter
  500 ppm slow or fast (R2, 7.2): the detector's gain still goes with the
  square of the amplitude. A reference that loses its signal while it is
  alone costs 8 decision errors with seed 1 of ``zero_weight`` (R6).
- Nothing tells the host that an aperture is held out of the sum (R5).
- ``slow_tx`` fails with seeds 10 and 16 and ``fast_tx`` with seed 19 of
  24 on the RTL of commit cefe094 (2, 2 and 5 decision errors after lock),
  where the RTL of commit c387a49 passed them (alignment record, section
  6). The judged runs use seed 1.
- Uncovered and not reachable within the specified ranges: the Farrow's
  shift and output limits, the window's selector clamp and its -2 lane
  case, and the collar's fail capture (the kit's SRAM model is ideal; the
  netlist MBIST run with a defective model covers it). The write path
  behind the register clock gate's scan enable, and a new frame while the
  last acknowledge is still high, are not reached either.
- Mutant 31 is caught by ``equal_fill`` in the bench (8.2), but the
  sign-off command's mutant run was not repeated, and the Verilator time
  of ``workload`` with the new phase is an estimate (8.3).
- The sign-off command runs the bench from a start of zeros, so the random
  start is tried only by ``make reset_sweep``.
