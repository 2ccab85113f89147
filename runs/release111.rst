.. ===========================================================================
.. release111.rst : clarity, area and layout runs of release 1.11
.. ===========================================================================

=======================================================================
Release 1.11 runs: LY10 to LY20, MU3, LT2, FD6, W36 to W38
=======================================================================

1. The measure and the partition's area (LY10 to LY18)
=======================================================

The mend needs, for every aperture, a figure of its own signal against
its own noise, taken whatever the decisions. Each form below was laid out
with ``make all`` (or ``make check`` for the partition alone) on the
working tree, and each was judged by the partition's utilization, which
the floorplan check holds at 63% within a point. Release 1.10's partition
stood at 63.6% after the tree and 63.7% at the end (W35), with its
outline at the die-area goal of 1,067,000 um2, so the measure had about
0.3 points, some 2,000 um2 of placed cells, to spend.

====  ==================================================  ==============  =============
Run   Form of the measure, synthesis                      Cell area um2   Utilization
====  ==================================================  ==============  =============
LY10  clarity by restoring division in the partition      375,223         65.3 / 65.6
      (commit 8eb0392), synthesis at medium
LY11  count of interpolants within n/4 of the             369,775         64.4 / 64.6
      thresholds, medium
LY12  logarithms of the two sums, synthesis at max        366,659         64.7 / 64.9
LY13  one sum for magnitudes and distances, light from    364,660         64.1 / 64.1
      the levels, logarithms, synthesis at high
LY14  light and spread sent apart, high                   364,085         64.3 / 64.3
LY15  LY14 with synthesis seed 2                          363,366         64.3 / 64.5
LY16  LY14 at medium                                      371,166         64.7 / 64.9
LY17  LY16 with the weight divider's shifted divisor      366,124         63.9 / 64.0
      dropped
LY18  LY17 with the divisor and numerator formed on the   363,051         63.2 / 63.4
      operands' edge (commit 66cf693)
====  ==================================================  ==============  =============

Utilization is after the tree and at the end. The count of LY11 was also
not a measure at small noise: at a noise of 4 the integer interpolants put
noise alone at 128 of 512 against 194 at a noise of 40, clearer than a
signal at amplitude 7 (145), so it was dropped. Synthesis at higher effort
(LY12 to LY15) built a smaller partition, 624,000 um2 against 628,400 um2
for release 1.10's sources with macros, but left less slack, and placement
and the tree's repair then added 3,300 to 5,300 um2 more than in W35
(repair 33,439 and 2,683 um2 in LY15's placement against 30,048 and
3,687 um2, 823 buffers and 2,439 upsizes in its tree's repair against 624
and 2,129), so it stayed at medium. Seeds 1 to 6 of the high effort gave
628,700 to 631,000 um2 for LY14's sources.

The measure's own logic came to 3,000 to 5,000 um2 in every form, and
synthesis of the estimator alone showed where: the distance's two folds
and the sum about 1,400 um2, the logarithm and limit about 1,900 um2, and
the level, spread and clarity registers. The space was found in the
weight divider next to it, which held the square m * m, the divisor
m * m + 1, the numerator amp << WSHIFT and a copy of the divisor that it
shifted down one place an edge (97 registers besides the remainder).
LY17 keeps the divisor in place and shifts the remainder up instead;
LY18 also forms the divisor and the numerator, which the remainder takes
at once, on the edge of the operands. Each step gives the same quotient
on the same edges: every bench run that compares the design's beats with
the model's, whose weight is computed apart, passed. The estimator then
synthesizes to 61,142 um2 against 63,609 um2 in release 1.10, and the
partition to 628,407 um2 against 628,388 um2.

2. The top's wires (LY19, LY20)
===============================

LY19 sent the light and the spread of every aperture to the top, 48
wires, and formed each clarity there. The top's global route ended with
88 gcell edges over their adjusted capacity, one of them past its tracks,
against 11 in W35, and the flow stopped (``FLW-0082``). The worst edges
lay at x = 2,023 to 2,060 um, y = 1,620 to 1,806 um, where aperture 2's
weighted samples and aperture 3's NCO phase and MBIST wires cross the
strip, with one of aperture 3's new wires among them.

LY20 (commit f0309e5) forms the clarity in the partition and sends it in
place of the spread, so the top compares codes as release 1.10 did: 71
edges over their adjusted capacity and none past its tracks, the strip at
67.9% after global route and 68.2% at the end, the partition at 63.2% and
63.5%. The flow's own final estimates give the partition +0.393 ns setup
and +0.072 ns hold, the top +0.453 ns and +0.125 ns.

3. Mutants on the tree (MU3)
============================

MU3 ran the sign-off command's mutant check alone on both levels of the
working tree of LY20 (``signoff run ... --only mutants``, 547 s and
698 s). Both passed their bars. The partition's survivors are W35's
(renumbered): 2, 5, 9 and 20 of all mutants, 105, 106, 108 and 109 of
control. The top's are W35's 3, 31, 92, 94, 95 and 99, the Gardner flag
(14, W35's 13), and one new: 13, the compare that keeps the reference out
of its rivals held at 0 for aperture 0, so that aperture 0 never counts
as a rival of another reference. No judged run moved the reference back
to aperture 0. Commit 9191485 extends the judged ``dim_reference`` phase
with that move; with the mutant applied by hand to a copy, the design
keeps its reference and the beats part from the model's at cycle 28,966.

4. Measurement runs (LT2)
=========================

LT2 is the set of review-build runs behind specification 3.7 and 5.1,
seeds 1 to 3 each, on commit 958b6ca (the bench's options and clarity
figures; the RTL of LY20): ``dark_reference``, ``weak_first_reference``
at 6, 8 and 12, ``weak_reference_noise`` at 12 and 14 with noise 8 and at
10 with noise 6, ``lone_weak_light`` at 4, 7 and 9,
``weak_reference_alone`` at 0, 4, 7 and 12, ``unjoined_reference`` at 28
and 31 with noise 16, 28 and 36 with noise 18, with aperture 0 without
light against others at 7 and 12 (``+amp_others``) and with every
aperture without light at noises 4 and 40, ``joined_weak_reference`` at
32 and 36 with noise 16 and 39 and 44 with noise 18, ``noisy_reference``
as given and with the others at noises 4, 8 and 12, aperture 0 at 50, 65
and 80, and aperture 0 at 90 and 55 against the others at 8, and
``dark_rivals`` at rivals' noises of 12, 24, 40 and 80. Every run reads
the reference's first move, the decisions where the run judges them and
the clarity of each aperture (its first, and the lowest and highest while
compared). The figures are the table of specification 5.1.

Runs that fail their own checks there fail as measurements of other
cases, not of the design: ``noisy_reference`` with aperture 0 at 50
keeps aperture 0, since the others join against it; ``unjoined_reference``
with rivals of other amplitudes or without light reads a move it does
not expect; ``joined_weak_reference`` at 32 and 39, seeds 2 and 3, moves
by the dim run at 8,791 cycles, as 5.1's table gives.
``light_reference`` seed 2, which no list runs, fails with 8 decision
errors against 4 allowed around two moves of the weak case (aperture 2 to
3 and back) during its delay ramp; it passes on release 1.10, whose
outshone move comes at another cycle, and on seeds 1 and 3 to 6.

5. Defect and fault runs (FD6)
==============================

FD6 ran ``make findings`` and ``make faults`` on a clean checkout of
commit 9191485, whose RTL, model and bench are those of release 1.11
(18 and 1 minutes). ``make findings`` built release 1.10's RTL and model
(commit da2b0ff) with ``DC_EARLIER_RULES`` beside the tree, both with the
tree's bench, and passed: 185 runs, of which ``noisy_reference`` and
``dark_rivals`` fail on release 1.10 on seeds 1 to 3 with their own
messages (the reference kept at aperture 0 for 60,000 cycles with 1,031
to 1,071 of the last 12,600 decisions wrong; the reference away from the
lone lit aperture on 41 of 41 reads) and pass on the tree, the runs of
class pass pass on both, ``reference_cut`` fails on both (finding T3,
open) and ``false_cuts_16`` fails on the tree with 5,238 decision errors
(listed miss). ``make faults`` caught 10 of 10 faults, among them
``spread_from_threshold`` (the distance measured from the threshold, not
from the nearer level), which ``noisy_reference`` catches at cycle 618 by
the clarity that the review build compares with the model's.

6. Release runs (W36 to W38)
============================

Each release run is ``make signoff`` on a clean checkout at eight
threads. W36 (commit 9191485) passed the partition's sign-off, and the
top's failed its electrical check:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 49 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The top's placement had buffered ``ring_rst_n`` at its port, and the
tree's setup repair later removed that buffer, so the port met its
synchronizer's logic directly. The run was stopped. Commit ac685d1 holds
the buffer that each port meets after the placement's repair (75 of them,
the clocks and the ADC ports aside, whose buffers the floorplan holds), and
the top's layout groups then passed on the working tree.

W37 (commit 1596519) gave SIGNOFF PASS at both levels, and every own
check passed but ``tap_sources``:

.. code-block:: text

   mismatch: VDD source ['TopMetal2', 241.2, 1798.0] lies off the centre of its tap
   layout's taps: sources.VDD = [["TopMetal2", 241.105, 1797.360], ...
   FAIL signoff: tap_sources

The partition came out one site narrower (660.00 um against 660.48 um),
so the die shrank to 2711.04 x 1807.36 um and the taps moved, while the
top's sign-off configuration still fed the grid at release 1.10's
points. W37's figures are W38's but for the top's drops and tap currents.
Commit be96784 sets the supply points at the routed taps' centres.

W38 (commit be96784) is release 1.11's run. It took 80 minutes and
ended ``PASS signoff``, with SIGNOFF PASS at both levels, and ``signoff
run --release`` then passed on both levels on its build. Its layouts are
W37's (the final DEF files of both levels match byte for byte), and so
are all its figures but the top's grid: fed at the taps' centres, the
top's static drop is 0.346% (0.347% in W37), and the tap currents move by
at most 0.8 mA. The figures against release 1.10's W35 are listed below.

=====================================  ===================  ===================
Figure                                 W35 (release 1.10)   W38 (release 1.11)
=====================================  ===================  ===================
Partition setup / hold                 +0.304 / +0.066 ns   +0.378 / +0.074 ns
Top setup / hold                       +0.642 / +0.142 ns   +0.726 / +0.110 ns
Flat setup / hold                      +0.308 / +0.052 ns   +0.408 / +0.038 ns
IR drop, partition / top               0.586% / 0.359%      0.572% / 0.346%
Drop sum at 1.25 x, VDD / VSS          1.154% / 1.083%      1.117% / 1.049%
Current density, partition / top       59.6% / 66.1%        65.3% / 61.7%
Partition outline                      660.48 x 1614.06 um  660.00 x 1614.06 um
Die                                    2712.00 x 1808.00    2711.04 x 1807.36
Partition, after the tree / final      63.6% / 63.7%        63.2% / 63.5%
Strip, after global route / final      68.0% / 68.1%        68.3% / 68.5%
Top global route, edges over capacity  11                   123, none past
Mutants, top                           26/30, 16/20         27/30, 16/20
=====================================  ===================  ===================

Flat timing's hold of +0.038 ns lies in the shift mode at the fast
corner, on the scan enable of ``u_ring_controller.u_regs.nco_freq[10]``
(required 0.98 ns, arrival 1.01 ns), below the aim of +0.05 ns; the flat
analysis takes no clock reconvergence credit, and the top's own sign-off
gives hold of +0.110 ns or more. It is listed as open.

CI (``.ci/run`` on a clean clone with an empty home folder) passed all
twenty steps on be96784 in 20.7 minutes, on 1596519 in 23.0 minutes, and
on 9191485 failed one, ``layout_maar_dc``, on the same port buffer as W36.
