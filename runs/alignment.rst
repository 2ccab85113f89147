.. ===========================================================================
.. alignment.rst : four attempts at the reference-alignment miss
.. ===========================================================================

==================================================
Reference alignment: four attempts
==================================================

1. Miss
=======

``ref_offset`` (aperture 0 one symbol late) with ``+seed=2`` makes five
decision errors after lock, and seeds 8, 9 and 15 one each; ``ref_fade``
with ``+seed=6`` makes six. Where the late aperture is the first to fill,
and so becomes the reference, no seed of 20 ends without errors (3 to
1,028). The twelve judged runs all pass. The counts below are seeds of 20
with no decision error after lock (``ref_offset``) or at most four
(``ref_fade``), on the RTL of main at each attempt.

2. Cause
========

Trace of ``ref_offset +seed=2``: aperture 3 fills first and becomes the
reference, and all four start in the sum with the initial weight. Aperture
0 slides two samples (selector 0 to 2) while it is in the sum with an
equal weight, and the loop filter's integrator builds to -899. The trackers
that are not the reference absorb the shared loop's phase error, so the
integrator unwinds only through the reference's quarter of the sum, and
the held reference ends about 0.55 samples off the others. The errors at
cycles 4,875 to 4,989 come before any hand-over. The reference's held
tracker is a weak anchor for the common phase during acquisition.

A second cause shows once the phases are aligned: a weight load may halve
or double every weight at once, a 50% step of the sum's level, and the
slicer's gain settles in about eight cycles. ``ref_fade``'s errors come
right after the faded reference leaves the sum, a step of 25%.

3. Attempts
===========

The three attempts are listed below. None was adopted, because each
breaks a judged run or a loop latency, or loses as many seeds as it gains.

===  ==============================================  ==========  ========  ===========  =========================
No.  Change                                          ref_offset  ref_fade  Late ref     Judged runs, latency
===  ==============================================  ==========  ========  ===========  =========================
0    main                                            16          19        0            12 of 12; 14 and 16
1    only the reference and joined apertures in the  20          18        13           ``slow_tx`` fails on 3 of
     sum, no common start (spec, model, RTL)                                            3 seeds (lock lost 8 times)
2    every tracker corrects against the reference's  18          18        0 (worse)    12 of 12; delay loop 19
     tracker error, two new partition ports
3    weights applied by a ramp of 1/32 every eighth  18          19        0            12 of 12; shared loop 31
     cycle (3 with 2: 19, 18)                                                           against 18, fails
===  ==============================================  ==========  ========  ===========  =========================

Attempt 1 fixes ``ref_offset`` but leaves one aperture alone to pull in a
500 ppm offset, which the default loop shifts cannot do. Attempt 2 halves
the spread between apertures in ``ref_offset`` (worst 0.110 to 0.025
samples) and mends seeds 8, 9 and 15; seed 7 fails newly, and where the
late aperture is the reference, the three good trackers follow its biased
error and drift 1.5 samples together. Attempt 3 spreads a common halving
over about 300 cycles; seed 2's remaining errors then fall where aperture
0 still sits at 1.88 samples, which is the first cause again, and the
latency probe reads the shared loop at 31 cycles, a figure not yet
explained.

4. Attempt 4: acquisition on the reference, normalized loops
=============================================================

Attempt 4 completes attempt 1. The reference acquires alone, every other
aperture joins only once its tracker has pulled in, the Gardner detector
and the slicer both take the lane sums over the weight sum that formed
them, and the partition's new ``wsmp_weight`` port gives the top that sum
one edge ahead of the samples. ``sum_open`` and the start flag are gone.
The specification's sections 3.7 to 3.9, 3.11, 4 and 5.1 describe the
result. Each run below decided a step. Runs are single-threaded, ``+seed``
as named, and the seed sweeps run seeds 1 to 24 of ``ref_offset`` and
``ref_fade``, 1 to 24 of the late-reference case and 1 to 8 of ``slow_tx``.

4.1 Why one aperture did not pull in 500 ppm
--------------------------------------------

A trace of ``slow_tx +seed=1`` with attempt 1's rule on main (the top's
``sum_open`` held clear) shows the detector's gain as the cause. With
aperture 3 alone at ``WINIT`` of 128, the lane sum is a quarter of main's
four apertures at 128, and the mean of ``|e|`` is a sixteenth. The
integrator must reach about 8,400 for 500 ppm. Sums of ``e`` over 250
cycles and the integrator read:

::

    attempt 1 rule  LF 3750 int 225  emean 290  eabs 562  wu 0 0 0 128
                    LF 4000 int 455  emean 241  eabs 709  wu 0 0 0 128
    main            LF 3750 int 3283 emean 3523 eabs 8772 wu 128 128 128 128
                    LF 4000 int 6659 emean 3550 eabs 9362 wu 128 128 128 128

The detector's noise is no larger than main's, and the loop shifts are the
same. After the first weights, computed from poor decisions, every weight
halved at each load down to 3 to 8, and the detector's gain fell with the
square of the sum again (``eabs`` 7 to 70). The integrator stayed near
2,400, alignment was lost 8 times and the run made 2,483 decision errors.
Normalizing the detector's input to the weight sum cures both, so no
acquisition gear was added. In the final design the same run with the
reference alone in the sum reads:

::

    LF 3750 int 3470  emean 4311 eabs 8482  wu 0 0 0 128
    LF 4000 int 7721  emean 4264 eabs 9125  wu 0 0 0 128
    LF 4250 int 10211 emean 2507 eabs 7736  wu 0 0 0 128

4.2 Slicer gain behind the weight sum
-------------------------------------

The first version scaled the slicer's gain register by the reciprocal of
the weight sum, ``(g * rw) >> 8``, one edge ahead of stage 1. It passed
``ref_fade`` on 24 seeds but made one or two isolated decision errors in
``ref_offset`` seeds 1 and 7 and in four of eight ``slow_tx`` seeds, none
near a weight change. The RMS distance of the soft symbols from the
nearest level over 1,000 cycles in lock of ``slow_tx +seed=1`` was 8.0 to
8.5 against 7.4 to 8.0 on main. With the gain product taken without its
register (a scratch variant only) it returned to 7.4 to 8.0 and the run
passed: the register had lengthened the gain loop from three edges to four.
The final slicer divides the lane sum instead (``n_k``, specification
section 3.11) and forms the lane gain ``g * R[p_k]`` beside it, so the
gain loop keeps three edges and the decisions keep their edge.

4.3 Apertures that joined before they had pulled in
---------------------------------------------------

With the normalized slicer, ``ref_offset``, ``ref_fade`` and ``slow_tx``
passed on every seed, but the late-reference case failed seeds 2, 8 and 19
(``the apertures' symbols lie 0.55 samples apart``, 0.30 and 0.45). In
seed 2 the other three apertures loaded their first weights while their
selectors were still at -1, halfway through the two samples that they had
to pull in. Their computed weights were 0, but the step limit raised them
to 64, so they joined, the sum's timing moved towards them, the decisions
failed (6 errors), the weights halved to 8 to 17 and the weak-reference
rule moved the reference off aperture 0, whose held tracker then stayed
half a sample off the others. An aperture now joins only with a first
computed weight of at least ``max(1, WINIT >> 1)``. The computed weights
at the first loads of seeds 2 and 8 are listed below.

===============================================  ==========  =======  ========
Tracker at the block end                         ``amp``     ``m``    ``w``
===============================================  ==========  =======  ========
Selector still stepping (-1 of -2)               17 to 36    183-211  0
Selector in place, fine offset still moving      43 to 105   25-149   0 to 21
Pulled in                                        105 to 108  7 to 12  95 to 255
The reference's own first block, in acquisition  106 to 107  13, 14   69, 79
===============================================  ==========  =======  ========

4.4 Late-reference case
-----------------------

The case is a scratch copy of the testbench in which ``run_ref_offset``
calls ``bring_up(fade_words)`` in place of ``bring_up(short_words)``.
Nothing else changes: the apertures are equal (amplitude 110, noise 4),
aperture 0's path still grows by ``delay[0] += 2.0`` before the streams
start, and ``check_alignment`` runs 500 cycles after the 1,200 cycles of
acquisition. ``fade_words`` gives aperture 0 the largest skew (83 words,
then 0, 21 and 46), so its ``COARSE`` of 167 is the smallest, it fills
first and becomes the reference while it is a symbol late. It is run as
``+test=ref_offset +seed=N`` with the copy in place of the testbench in
the file list.

4.5 Results
-----------

The seeds passing and the loop latencies are listed below. Row 0 was
measured again on main for this record.

===  ==================================  ==========  ========  ========  ========  ===========  ========
No.  Design                              ref_offset  ref_fade  Late ref  slow_tx   Judged runs  Latency
===  ==================================  ==========  ========  ========  ========  ===========  ========
0    main                                19 of 24    23 of 24  1 of 24   8 of 8    12 of 12     14, 16
4a   normalized detector, gain register  22 of 24    24 of 24  19 of 24  4 of 8    not run      not run
4b   normalized samples in the slicer    24 of 24    24 of 24  21 of 24  8 of 8    not run      not run
4    4b and the join threshold (final)   24 of 24    24 of 24  24 of 24  8 of 8    12 of 12     15, 16
===  ==================================  ==========  ========  ========  ========  ===========  ========

Main fails ``ref_offset`` seeds 2, 8, 9, 15 and 24 and ``ref_fade`` seed 6.
Every run of the final design ends with no decision error after lock, and
every beat matches the model. ``make ref_seeds`` passes all 48 runs, and
``make latency`` reads:

::

    first phase change by partition: 15 15 15 15
    shared loop, impulse at aperture 0: 15 cycles, limit 18
    delay loop, impulse at aperture 0: 16 cycles, limit 20

The delay loop reads 16 with the impulse at each of the four apertures.
The sign-off bench (``--only design,bench``) passes the twelve judged
runs in 18.9 and 25.5 s of simulation (``rtl_simulation_s``) on two runs,
against 22.9 s for main on the same machine, with the same cycle counts.

4.6 Area and synthesis timing
-----------------------------

The first version of the normalized slicer took a 17-bit reciprocal into
four 18 x 17 multipliers and a 20-bit lane gain, and the top grew from
244,432 to 316,135 um2 at synthesis. A reciprocal of 8 bits with a shift
after the product and a lane gain saturated to 16 bits keep the same
behaviour in every seed run and bring it to 287,223 um2, 17.5% above main.
The worst synthesis slack of the top is -0.97 ns (the Gardner detector's
sum) against -1.06 ns on main (the slicer's second stage), from the same
script and constraints:

::

    main   Endpoint u_slicer.dec_data[6]$_DFF_PP0_/D, slack -1.0608
    final  Endpoint u_gardner.timing_error[24]$_DFF_PP0_/D, slack -0.9744
    final  Endpoint u_slicer.gain[6]$_DFF_PP0_/D, slack -0.9443

The partition's cells stay at 608,182 um2 (609,448 on main). Its worst
synthesis slack is -1.44 ns in the Farrow interpolator, whose logic is
unchanged, against -1.19 ns on main, and the weighting multipliers behind
the new weight register reach -1.29 ns. Both levels' paths are repaired in
layout, which was not rerun.

5. The shared loop's reading of 31 cycles
=========================================

The probe reads a loop's latency as the first edge at which a phase
register of the design with the impulse differs from that of the design
without it, and the shared loop as the latest partition. Attempt 3's
patch on main reproduces its reading, and a trace of both designs shows
why:

::

    first phase change by partition: 31 17 17 17
    LQ 3031 err 2744/435   lf 2467/2467   acc 8459516/8459516
    LQ 3033 err 0/0        lf 2739/421    acc 8457704/8457704
    LQ 3034 err 2256/2256  lf -2125/-628  acc 8468660/8459388
    LQ 3051                               mu0 516/515

The impulse reaches the detector at edge 9 and the NCO at edge 12, as in
main, so the path is the 14 cycles of the loop table. But the NCO's
accumulators part by 9,272, and a phase LSB is 16,384, so no phase
register changes at edge 14. Partitions 1 to 3 change at 17 through their
own trackers, which follow the changed decisions. Partition 0 is the
reference, whose tracker holds, and changes only once the integrator's
growing difference carries ``mu`` across an LSB, at edge 31. Main's kick
is just as small, with the weights at 55 in this stimulus in both, but its
accumulator happened to lie close to an LSB boundary, so it read 14.
Attempt 3's reading was therefore a probe artefact, not a loop of 31
cycles. With the detector normalized to the weight sum, the same impulse
moves the final design's accumulator by 57,292 (3.5 LSB) at once, so its
reading of 15 does not depend on where the accumulator lies.

In this stimulus the other apertures compute weights of about 55 and,
under the join threshold, stay out of the sum, so the final design's shared
loop is timed with the reference alone in the sum.

6. Status and open points
=========================

The RTL of the release (commit cefe094) adds one fix to attempt 4: an
aperture that has not joined is weighted with the written ``WINIT``, which
also sets its join threshold, as the specification and the model say
(commit 8a28e59, found by the review run ``noisy_join``). On that RTL
``make ref_seeds`` passes all 72 runs (``ref_offset``, ``ref_fade`` and
``ref_late``, seeds 1 to 24, no decision error after lock), the late
reference is a phase of the judged run ``loop_limits``, and ``make
latency`` reads 15 and 16 cycles. The layouts, gate-level runs, equivalence
and scan shift were rerun in the release run (release notes). The points
below are open.

* A wider sweep of the transmitter offsets, ``make ref_seeds
  REF_TESTS="slow_tx fast_tx"`` over seeds 1 to 24, fails ``slow_tx`` with
  seeds 10 and 16 (2 decision errors each, none allowed) and ``fast_tx``
  with seed 19 (5 errors). The same seeds pass on the RTL of commit
  c387a49, so attempt 4 costs these three seeds. The cause was not traced.
  The judged runs use seed 1 and pass, and seeds 1 to 8 pass.
* A reference alone at -6 dB does not pull in 500 ppm (review finding
  U2): the detector's gain still goes with the square of the amplitude.
* An aperture whose noise mean stays above ``sqrt(2 amp)`` when aligned,
  with the default ``WINIT``, never joins. The host must lower ``WINIT``
  for such an aperture, and no status flag says that it is held out.
* The top's cells grew by 17.5% at synthesis, and the die misses its goal
  of 4.8 mm2 (``runs/outline.rst``, section 5).

7. Transmitter seeds after a join
=================================

7.1 Cause
---------

The three seeds fail in the same way. The timing loops are not involved:
at each error the four trackers agree within 0.02 samples, and every
aperture's interpolants read close to their levels (``y / amp`` of -2.98 to
-3.14 for a symbol of -3). Each error falls 50 to 150 cycles after
aperture 0 joins the sum, in a lane where aperture 0's interpolant is
skipped because a sample clipped (aperture 0 has the largest amplitude,
118). The scale table still holds entries computed before the join, when
aperture 0's expected level was 0, so entry 1 (aperture 0 erased) reads 256
where the levels in use give 368 to 389. The soft symbol of a -3 falls to
two thirds of its place, at the threshold of -64. A probe of every decided
lane with an erasure pattern, from the first check on, reads:

::

    slow_tx 10  join of ap 0 at 4959 (w 85)   5029  pattern 0001  table 256  exact 389  soft -63, -61
    slow_tx 16  join of ap 0 at 4983 (w 179)  5072  pattern 0001  table 256  exact 368  soft -64, -63
    fast_tx 19  join of ap 0 at 4945 (w 255)  4956 to 5098, 10 lanes, table 256  exact 384

The RTL of release 1.0 sees the same clipped samples, because the stimulus
is the same. In seed 16 its table is exact there. In seeds 10 and 19 it is
stale too, but after a weight load of aperture 0 and not a join: entry 1
reads 340 and 332 against 406 and 410 (0.84 and 0.81 of the exact value),
which leaves a -3 near -78. All four apertures were in the sum from the
start, so each expected level had left 0 during acquisition, before the
check began. A scratch slicer whose table
is computed from the levels in use in every cycle passes all three seeds
with no decision error.

7.2 Fix
-------

For 255 cycles after an aperture's weight in use rises, a cycle in which
one of its strobed interpolants is skipped takes the whole aperture out of
the sum (weight 0 on the port, no erased flags), so the lanes of that cycle
need no table entry for it (specification section 3.8). The expected level
``v`` keeps the weight before the rule. The reference is exempt. The
Farrow interpolator gives its stage-5 strobe and skip flags one edge ahead,
and the weighting adds an 8-bit copy of the weight and an 8-bit counter.
The change is confined to the partition, adds no cycle to either loop,
and is mirrored in the model. The partition's synthesis reads 24,328 cells
of 610,225 um2 with 2,877 registers, against 24,257 cells of 609,036 um2
with 2,861 registers on release 1.1.

The design review of this change (design review, section 6) found the
window re-armed by every small rise of a weight load, open 14 to 26% of
the cycles in steady state (finding R5). Since a weight load moves a table
entry only by the change of the aperture's level, the window now opens at a
join only (commit 3e97a5a), and the three seeds and ``make ref_seeds`` pass
as before. The review also found that a leave cycle scales every lane by
the apertures left in the sum, which adds decision errors where the joiner's
amplitude is far from the others' (finding R2, open).

7.3 Results
-----------

The runs are listed below. ``make ref_seeds`` now runs ``slow_tx`` and
``fast_tx`` beside the three alignment cases.

==================================  =================  ===================
Run                                 Release RTL        With the fix
==================================  =================  ===================
``slow_tx`` seeds 10 and 16         2 errors each      0
``fast_tx`` seed 19                 5 errors           0
``make ref_seeds``, 5 x 24 seeds    117 of 120         120 of 120
Judged runs, seed 1                 12 of 12           12 of 12
``make latency``, shared loop       15 cycles          15 cycles (18)
Delay loop, impulse at each         16 cycles          16 cycles (20)
``weak_slow_tx``, seeds 1 to 3      826 to 1,460       826 to 1,460
``weak_fast_tx``, seeds 1 to 3      533 to 621         533 to 621
``zero_weight``, seeds 1 to 3       8, 0, 0            8, 0, 0
==================================  =================  ===================

The review runs of the release RTL were run again for this record, with
the same counts as with the fix (alignment lost two or three times in
each ``weak_`` run). The other review runs pass with the fix.

7.4 Detector after the slicer's gain
------------------------------------

A trial took the Gardner detector's input from the slicer's gained
samples of every strobed lane (the soft product before its 8-bit
saturation, saturated to 10 bits, times 7/4), which adds one edge. The
shared loop then reads 16 cycles. ``weak_slow_tx`` passed seeds 1 to 3 and
``weak_fast_tx`` made no decision error, locking 1,493 cycles after the
streams in all six runs. But ``fast_tx`` seeds 8 and 15 of ``make
ref_seeds`` and ``weak_fast_tx`` seeds 1 and 3 fail the slip count by one
symbol:

::

    FAIL fast_tx seed 8: decisions slipped by 4 symbols, expected 5
    FAIL weak_fast_tx seed 3: decisions slipped by 23 symbols, expected 22

In ``fast_tx`` seed 8 the first drop comes at cycle 4,500, after the
testbench has read ``DROP_COUNT`` and before its check starts at 4,639, so
the drop is expected but never seen as a slip. The one extra edge moves
the drops into that window. The trial was not adopted, and finding U2
stays open.

7.5 Open points
---------------

* ``zero_weight`` seed 1 still makes 8 decision errors (U6). The reference
  (aperture 3) carries no signal but keeps its weight of 255 until its next
  block end, about 300 cycles later, so the normalized sum falls to 74% and
  the gain must rise by a third. The errors at cycles 7,323 to 7,328 come
  where the gain dips to 983 to 1,040 against a mean of 1,401 in that
  window. No fix was tried.
* A new reference is exempt from the rule of 7.2, so its step from 0 to
  ``WINIT`` still leaves the table stale for 194 cycles. No run shows an
  error from it.
* A leave cycle mis-scales its lanes where the joining aperture's
  amplitude differs from the others' (design review finding R2): with a
  joiner at three times the reference's amplitude and forced skips, 60 to
  77 decision errors against 26 to 52 without the rule. An exact fix needs
  a second table bank switched with the weight.
