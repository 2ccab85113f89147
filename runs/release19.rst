.. ===========================================================================
.. release19.rst : defect, measurement and layout runs of release 1.9
.. ===========================================================================

=======================================================================
Release 1.9 runs: DS1, RG19, FD5, LY8, SO2, FL3, W34
=======================================================================

1. Sweep of the weak first reference (DS1)
==========================================

The defect report against release 1.8 gave a first reference at
amplitude 28 and a noise of 16 against three apertures at 110, which
kept the decisions for good. DS1 runs ``weak_reference_noise`` (aperture
0 at ``+amp0`` from the start, the others at 110, delays 0.3 to 0.6
samples, ``+noise`` on every aperture, 58,558 cycles) over the band and
around it: aperture 0 at 1.2 to 3 times the noise for noises of 8, 10,
12, 14, 16 and 18 on seed 1, 28 to 36 at 16 and 28, 32 and 34 to 44 at
18 on seeds 1 to 4, 140 runs in all. It ran on release 1.8 (``rtl/``,
``model/`` and ``tb/`` of ed367eb, 131 of the runs) and on the tree
(the RTL and model of c280884 with the bench of 5fd2f5f, all 140). The
figure read is the decision errors in the last 12,000 symbols, which the
run counts after its own checks; the run's other checks expect the
outshone reference of its own case, and fail where the weak case or the
dim run moves the reference, or where the others join and keep it.

=================================  ===========================  =============================
Noise, aperture 0                  Release 1.8                  Tree
=================================  ===========================  =============================
16, amplitude 28 to 31             kept; 283 to 473 of the      moves at 8,974 cycles, dim
                                   last 12,000 wrong, 0 where   from 782; 0 wrong
                                   the others joined late (31
                                   on seeds 2 and 3)
16, amplitude 32 to 36             kept, the others joined,     kept where the others join
                                   on some seeds late; 0 wrong  within the dim run (14 of 20
                                                                runs), else moves at 8,974
                                                                cycles; 0 wrong
18, amplitude 28 to 38             kept; 41 to 782 wrong on     moves at 8,974 cycles; 0
                                   19 of 22 runs, 0 where the   wrong
                                   others joined late
18, amplitude 39 to 44             kept, the others joined,     kept in 18 of 24 runs, else
                                   on some seeds late; 0 wrong  moves at 8,974 cycles; 0 wrong
8 to 14, every amplitude           outshone at 1,038 cycles,    the same
                                   moved by the weak case
                                   later, or kept with the
                                   others joined; 0 wrong
=================================  ===========================  =============================

On release 1.8, 30 of the 131 runs end with 45 to 782 of the last
12,000 symbols wrong, every one with aperture 0 kept and no other
aperture joined. On the tree none of the 140 runs has an error in the
last 12,000 symbols, none loses or doubles a symbol, and ``DROP_COUNT``
stays 0. On release 1.8 the others joined against aperture 0 at 32 and
a noise of 16 2,528 to 43,372 cycles after its first light on seeds 1 to
4, and at 39 and 18 2,530 to 23,432 cycles after it (a print of the
joins added to a copy of the RTL, not kept); where that comes after the
8,193 edges of the dim run, aperture 0 now gives way to the brightest
aperture first.

2. Regression (RG19)
====================

RG19 is every run of the bench that the Makefile, ``make findings``,
the review lists and the judged list name, on seeds 1 to 3, in the
judged build and the review build where the run has both: 255 runs on
the tree (the RTL and model of c280884 and the bench of 5fd2f5f). 244
pass. The 11 that fail fail in the same way on release 1.8 (ed367eb):
``workload`` seed 2 (two decision errors in ``equal_fill``, both builds),
``late_handover`` seed 3 (its set-up), ``reference_cut`` and
``false_cuts_16`` on seeds 1 to 3 (open and listed miss), and
``loop_limits`` seed 3 in both builds, whose loop filter reaches one of
its two limits only ("the loop filter output did not reach both of its
limits"), not listed before; it is not a judged seed.

3. Defect runs (FD5)
====================

``make findings`` and ``make faults`` on a clean checkout of 0fd2e33
(FD5, 14 minutes beside W34). ``make findings`` runs every defect and
finding run on release 1.8 (``rtl/`` and ``model/`` of commit 4ae984d,
the bench of the tree built with ``DC_EARLIER_RULES``) and on the tree:
PASS, with 73 runs passing and 8 failing on the release side and 77 and
4 on the tree, every one as its class expects. ``unjoined_reference``,
written from the report's stimulus and the specification with no view of
the mended RTL, gives on seeds 1 to 4:

==========================  ===========================================  ===========================
Figure                      Release 1.8                                  Tree
==========================  ===========================================  ===========================
``ref_index``               0 for the whole run, no aperture joined,     1 from 8,791 cycles, dim
                            ``WEIGHT`` 0 0 0 128 (apertures 3 to 0)      from 599; apertures 1 to 3
                                                                         joined at 9,289 cycles or
                                                                         later
``GAIN`` on the reads       1,038 to 1,360 while aperture 0 was the      1,055 on the one read
                            reference                                    before the move
Errors in the last 12,600   466, 495, 489 and 522                        0, none lost or doubled,
symbols checked                                                          ``DROP_COUNT`` 0
==========================  ===========================================  ===========================

The run counts its errors over the 12,600 symbols that it checks after
its window opens, a little more than the report's 12,000. The other
defect runs of earlier releases pass on both sides, ``reference_cut``
fails on both (open), and ``false_cuts_16`` makes 5,238 decision errors
on both (listed miss). ``make faults`` catches all nine faults, the new
``dim_run_half`` by ``unjoined_reference``.

4. Layout (LY8, SO2, FL3)
=========================

LY8 is ``make all`` at eight threads on the mended sources (the RTL and
model of c280884), SO2 the sign-off command's placement, macro, grid,
routing, antenna, slack, clock, electrical and constraint groups on its
layouts, and FL3 ``make flat`` on them. LY8's layouts are the same as
W34's, file for file (the final DEF of each level compares equal).

The top's synthesis grows from 21,817 to 22,123 cells with the dim
register, its 13-bit count and the compares beside the outshone ones. The
outline search, which minimizes the larger of the partition's and the
strip's utilization misses, then moves a row from the partitions to the
strip:

::

    [INFO FLW-0010] Cell area 363034 um2, scan swap adds 58850, with tree, repair and spares 476987; the top's 264558.
    [INFO FLW-0012] Partition 660.48 x 1614.06 um at 64.0%; die about 2711 x 1807 um (4.90 mm2), strip 181.6 um at 67.7%.

The partition is 660.48 x 1614.06 um (659.52 x 1617.84 um in release
1.8), at 63.6% after the tree and 63.7% final, and the strip at 68.0%
after global route and 68.1% final, on the same die of 2712.00 x 1808.00
um with a west margin of 19.68 um (21.60 um). The top's global route
ends with 11 gcell edges over their adjusted capacity, all with free
tracks (47 in release 1.8's LY7). SO2 passes every group it runs: the
partition at +0.304 / +0.066 ns and the top at +0.642 / +0.142 ns
(release 1.8: +0.311 / +0.076 and +0.465 / +0.139 ns). FL3 reads +0.308
ns of setup and +0.052 ns of hold, the latter in the shift mode at the
fast corner, with the top's tree at 0.993 to 1.161 ns at the fast corner
against 1.034 to 1.229 ns in release 1.8; the aim of +0.05 ns is met.

5. Release run (W34)
====================

W34 is ``make signoff`` on a clean checkout of 0fd2e33 at eight
threads, 67 minutes. Both levels give SIGNOFF PASS, every own check
passes, and ``signoff run --release`` then passed on both levels on its
build (``signoff_excerpts.rst``, section 16). A first ``--release`` run
of the top failed its record check alone, since the checkout's
``runs/signoff.csv`` had been restored to the committed file, with
release 1.8's figures, before the check read it:

::

    FAIL  record       20 of 24 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_dim_move_edges

With the file that W34's ``--record`` wrote in place, the runs of both
levels passed; that file is the committed ``runs/signoff.csv``. Its figures beside W33's
are in the release notes (section 3.7). The partition's mutant run caught
26 of 30 and 16 of 20 (survivors 2, 5, 9 and 22 of all mutants, 106,
107, 109 and 110 of the control mutants), and the top's 26 of 30 and 16
of 20 (3, 13, 18 and 31; 92, 94, 95 and 99), the same survivors as W33;
no mutant was drawn in the dim run's logic. The drop at 1.25 times the
power is 0.705% on VDD and 0.732% on VSS in the partition and 0.444% and
0.332% in the top; summed along each partition's path it is at most
1.102% on VDD and 0.973% on VSS, so the chip may add 0.898% on VDD and
1.027% on VSS between its pads and the taps. The worst current density
is 59.6% of the DC limit in the partition, on the Metal1 VSS rail of its
top row beside a TopMetal1 strap (46.8% on the VDD rail in W33), and
61.0% in the top, on a Metal1 VDD rail of the strip's north rows east of
its fifth VDD tap (59.7% on a Metal5 strap in W33), both within the
bound of 70%. CI on a clean clone of 0fd2e33 with an empty home folder
passed all eighteen steps in 23 minutes at four threads beside W34.
