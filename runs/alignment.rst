.. ===========================================================================
.. alignment.rst : three attempts at the reference-alignment miss
.. ===========================================================================

==================================================
Reference alignment: three attempts, still open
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

4. Open
=======

The miss stays open with the figures of row 0. The failing seeds stand as
bench runs, and the seed sweep of ``make signoff`` runs both cases over 20
seeds. A fix needs the shared loop to own the common phase without
weakening acquisition at 500 ppm, and a slicer gain that follows a common
weight step in the same cycle.
