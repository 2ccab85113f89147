.. ===========================================================================
.. release17.rst : defect and layout runs of release 1.7
.. ===========================================================================

=======================================================================
Release 1.7 runs: FD3, WR1, AS1, LY1, LY2, LR1 to LR3, W28 to W30
=======================================================================

1. Defect runs (FD3)
====================

The defect reports against release 1.6 gave the stimulus of two new
bench runs, written from the reports and the specification with no view
of the mended RTL. Each ran on release 1.6 (``rtl/`` and ``model/`` of
commit 7e2dd77) and on the mended sources, with the bench of the tree,
seeds 1 to 3 (``make findings``, run FD3).

==========================  ===========================================  ==========================
Run                         Release 1.6                                  Release 1.7
==========================  ===========================================  ==========================
``early_handover``          4 symbols lost, ``DROP_COUNT`` 4, aperture   no drop, no slip, 0
                            3 at -4.08 to -4.09 samples                  decision errors; aperture
                                                                         3 stays at -4.000
``late_handover``           passes on seeds 1 and 2                      passes on seeds 1 and 2
``weak_first_reference``    ``ref_index`` 0 at 20,000 cycles, GAIN        lit aperture from 840 to
(amplitude 6)               20,523 to 24,745                             846 cycles
==========================  ===========================================  ==========================

On seed 3 ``late_handover`` fails its set-up on both releases: the weak
rule moves the reference to the moved aperture itself 36 cycles before
the run stops the other three, so the case is not the one the run sets
up. With four apertures at one delay the reference sits off the others,
its weight falls below a quarter of theirs and the weak rule moves it (3
times before the drift of ``early_handover``, about 16 times during the
late drift).

``weak_first_reference`` at other amplitudes, seeds 1 to 3, takeover in
cycles after the start (the run passes by 20,000):

=========  ===================================  ======================
Amplitude  Release 1.6                          Release 1.7
=========  ===================================  ======================
6          38,140; never on seeds 2 and 3       840 to 846
7          never                                852 to 893
8          17,987 and 17,928; 51,502 on seed 3  1,234 to 1,348
9          3,774 to 5,220                       the same
12         1,797 to 2,215                       the same
=========  ===================================  ======================

Where release 1.6 kept aperture 0, GAIN read 11,950 to 42,756 on single
edges and 829 to 1,647 of the last 12,000 symbols were wrong.

The bench's edge-by-edge check of the reference rule takes the amended
dark count. With release 1.6's thresholds put back into it, it fails
``faded_reference`` seed 1 (``ref_index 1 after this edge, expected 0``)
and ``dark_reference_skip`` seed 1, so it sees the change. On release 1.6
``dark_reference_skip``, ``faded_reference`` and ``faded_reference_30db``
fail that check, which ``make findings`` runs as class rule.

2. Reference rule and alignment figures (WR1, AS1)
==================================================

WR1 is ``weak_reference_alone`` on the mended sources, seeds 1 to 3, for
the table of specification 5.1: aperture 0 at amplitude 0, 4, 6 or 12
with the others without light, lit apertures behind one, two or three
dark ones, and a fade of every aperture at 6,000 cycles.

=============================  ============================================  ===========================
Case                           GAIN while aperture 0 is the reference        Reference
=============================  ============================================  ===========================
No light, the others dark      16384 or more on every edge                   60 moves, every 512 cycles,
                                                                             on aperture 0 24.9%
Amplitude 4, the others dark   16384 or more on every edge                   60 moves, every 512 cycles
Amplitude 6, the others dark   16384 or more on every edge (32768 or more    60 moves, every 512 cycles;
                               on 3.0% to 4.0%)                              601 to 810 errors in 6,188
                                                                             to 8,272 symbols on it
Amplitude 12, the others dark  below 12288 on 85.1% to 86.2%, never 16384    kept; 803 to 969 errors in
                                                                             59,244 symbols
Fade of every aperture         16384 or more on 99.2% to 99.3%, below        47 moves, every 512 cycles
                               12288 on 0.7% as it rises
Lit behind 1, 2 or 3 dark      16384 or more until the step                  lit after 512, 1,024 or
                                                                             1,536 cycles
=============================  ============================================  ===========================

On release 1.6 the same runs kept amplitude 6 (no move, 13% to 15% of
its decisions wrong) and stepped every 600 to 700 cycles without light.

AS1 is ``alignment_spread`` on the mended sources and on release 1.6,
seeds 1 to 3: four apertures at one delay, every tracker position read
every 100 cycles for 20,000 cycles after acquisition. The figures are
the same on both.

=========  ===========================  ============================
Roll-off   Largest / mean distance      Largest / mean spread of
           from the reference, samples  the others, samples
=========  ===========================  ============================
0.35       0.080 to 0.087 / 0.053 to    0.070 to 0.082 / 0.002 to
           0.065                        0.007
0.5        0.093 to 0.096 / 0.067 to    0.088 to 0.092 / 0.013 to
           0.069                        0.015
1.0        0.133 to 0.137 / 0.100 to    0.116 to 0.132 / 0.005 to
           0.105                        0.009
=========  ===========================  ============================

At roll-off 0.35 the amplitude of 110 overshoots the ADC's full scale:
427 to 566 samples are clipped and 134 to 210 symbols decided wrong in
each run, so its figures are those of a clipped signal.

3. Outline and strip (LY1, LY2, LR1 to LR3)
===========================================

The message of commit 45b0f95 names LY1, LY2 and LR1 to LR3 as PL1, PL2
and PR1 to PR3. LY1 is ``make all`` on the mended sources with release
1.6's flow. The partition's synthesis grew from 624,558 to 625,575 um2 and the top's from
258,137 to 259,342 um2, and the outline search, which stood at the
partition's die-area goal in release 1.6, moved to 660.96 x 1621.62 um
(1,071,826 um2 against 1,067,000) and the die to 2718.24 x 1812.16 um
(4.926 mm2 against 4.904).

LY2 seeks the partition's outline within both goals, at the goal where
the estimate asks for more, and caps the top's die at its goal. The
outline is release 1.6's 659.52 x 1617.84 um (63.4% in the estimate, 63.1%
final) and the die 2712.00 x 1808.00 um. A first try of the search that
widened its range instead chose 658.56 x 1614.06 um, whose strip would
stand taller under the capped die, and was dropped. The top's placement
repair sized every cell together and reached +0.749 ns against +0.661 in
release 1.6, resizing 6,577 cells and adding 765 buffers against 4,292
and 483. The top's cells grew by 8,052 um2, and the strip read 68.9%
after global route and 69.2% at the end, against 68% within a point.

LR1 to LR3 rerun the top from placement on LY2's database with three
forms of the placement's setup repair:

=====  ======================================  ===================  ============
Run    Setup repair at placement               Strip, global route  Final setup
                                               / final              slow corner
=====  ======================================  ===================  ============
LY2    every cell sized together               68.9% / 69.2%        +0.609 ns
LR1    as LY2, without the finishing steps     68.7% / 69.0%        +0.522 ns
LR2    as LY2, then area recovered on paths    66.6% / 67.7%        +0.439 ns
       with slack
LR3    the cells of failing paths alone        68.2% / 68.7%        +0.521 ns
=====  ======================================  ===================  ============

LR3 is kept. The final setup is the layout flow's own figure at the top's
final step, before sign-off's extraction.

4. Release runs (W28 to W30)
============================

W28 is ``make signoff`` on a clean checkout of 6ebd644. The partition
passed every group but its mutant run, 25 of 30 against 85%:

::

    FAIL  mutants      1 of 2 items passed, 769 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 2 (all): rtl/dc_delay_tracker.sv:194: u_tracker.step[1] stuck at 0 in 'sel + SEL_W'(step)', in the logic of u_tracker.sel_pending
            note: survivor 14 (all): rtl/dc_delay_tracker.sv:219: 'sel_pending < SEL_MAX' stuck at 1, in the logic of u_tracker.a_return

The partition is judged by the ``workload`` and ``status_bits`` runs
alone, and neither made a reference of an aperture at the end of its
selector. The other survivors (5, 9, 21 of all mutants) change a
register that is never reset but always loaded before use, the
estimator's clock gate, and a sample that an erased word's skip flag
keeps out of every sum. The top failed only its check of the partition's
verdict (levels), and its own mutant run passed with the survivors of
W27 (3, 13, 16 and 31 of all, 92, 94 and 96 of the control mutants). The
run was stopped in the own checks. Its layouts are those of W30.

The phase ``range_reference`` of ``workload`` (commit f40ed6a) catches
survivor 14 in a scratch copy of the RTL: beat 10,975 differs from the
model, and ``FINE`` then stands at 0x2800 with the range flag. W29 on
that commit failed the bench group at both levels:

::

    ERROR bench        5 of 6 items passed, 516 s
            error run/test=workload: the line 'FIGURE range_return aperture 3 from FINE 0x2544 at SELECT 8 in 9979 cycles, DROP' is not 'FIGURE name number'

The line is a note since commit 026c0c8, and W29 was stopped.

W30 is ``make signoff`` on a clean checkout of 026c0c8 at eight threads,
57 minutes. Both levels give SIGNOFF PASS, every own check passes, and
``signoff run --release`` then passed on both levels on its build
(``signoff_excerpts.rst``, section 14). Its figures beside W27's are in
the release notes (section 5.7). The partition's drop at 1.25 times the
power fell from 0.780% to 0.710% on VDD and rose from 0.720% to 0.728%
on VSS, the top's VDD drop stayed at 0.422%, and the drop summed along
each partition's path is at most 1.085% on VDD and 0.963% on VSS, so the
chip may add 0.915% on VDD and 1.037% on VSS between its pads and the
taps. The partition's worst current density is 56.4% of the DC limit, on
the Metal1 rails of its top row beside a TopMetal1 strap, and the top's
59.0%, on a Metal5 strap by its third VDD tap; both lie below the bound
of 70%. The top's setup slack at sign-off is +0.712 ns against +0.598 ns
in release 1.6, with the placement's repair of failing paths alone.
