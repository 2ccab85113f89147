.. ===========================================================================
.. release18.rst : defect and layout runs of release 1.8
.. ===========================================================================

=======================================================================
Release 1.8 runs: FD4, RG18, LT1, LY3 to LY7, SO1, W31 to W33
=======================================================================

1. Defect runs (FD4)
====================

The defect reports against release 1.7 gave the stimulus of four new
bench runs, written from the reports and the specification with no view
of the mended RTL. Each ran on release 1.7 (``rtl/`` and ``model/`` of
commit 026c0c8, the bench built with ``DC_EARLIER_RULES``) and on the
mended sources, with the bench of the tree, seeds 1 to 3 (``make
findings``, run FD4 on a clean checkout of 4ae984d).

==========================  ===========================================  ===========================
Run                         Release 1.7                                  Release 1.8
==========================  ===========================================  ===========================
``fraction_handover``       1 symbol lost after the handover to          none lost or doubled,
                            aperture 3 at -0.40 to -0.42 samples,        ``DROP_COUNT`` 0; 0.29
                            ``DROP_COUNT`` 0                             samples of the offset kept
``reference_round``         trackers walked 2.46 to 6.73 samples in      at most 0.733 samples from
                            64 rounds                                    their place; the drift
                                                                         followed
``lone_weak_light``         ``ref_index`` away from the only lit         kept on every edge of
                            aperture on 14,801 to 14,841 of 20,001       20,001, no move
                            edges
``weak_reference_noise``    ``ref_index`` 0 at 20,000 cycles, GAIN       a lit aperture at 1,038
(amplitude 12, noise 8)     9,994 to 12,197; 1,179 to 1,334 of the       cycles; 0 errors in the
                            last 12,000 symbols wrong                    last 12,000 symbols
==========================  ===========================================  ===========================

On release 1.7 ``reference_round`` handed 55, 52 and 48 of the 64
fades to the raised aperture and followed the later drift only to -3.81,
-4.40 and -2.75 samples, with the range flag on seed 3. The report did
not say how the previous raised aperture returns to 55; the run steps it
back in one edge, which came nearest to the report's walk of 3.7 to 6.5
samples among three readings tried on release 1.7 (a ramp over 2,000
cycles walked 1.8 and 3.3 samples, holding it until its fade 8.5).

``early_handover`` and ``weak_first_reference``, the defect runs of
release 1.6, pass on both sides. ``dark_reference_skip``,
``faded_reference`` and ``faded_reference_30db`` fail on release 1.7
with the message of the bench's edge-by-edge check of the reference
rule, which follows the outshone reference, and pass on the tree.
``reference_cut`` fails on both (open), and ``false_cuts_16`` makes
5,238 decision errors on the tree and 7,942 on release 1.7 (listed miss).
``make faults`` catches all eight faults. A first FD4 on aadc9b5 failed
only because the two defect runs of release 1.6 were still of class
defect; commit 8a4226f makes them class pass.

2. Regression and measurement runs (RG18, LT1)
==============================================

RG18 is every run of the bench on seed 1 with the review probes (86
runs), ``make ref_seeds`` (120 of 120), ``tracker_walk`` and
``alignment_spread`` on seeds 1 to 3 and the four defect runs on seeds 1
to 3, on the mended sources with the bench of commit aadc9b5. Every run
passes but ``reference_cut`` and ``false_cuts_16``. ``tracker_walk``
ends at -0.012, -0.028 and -0.021 samples after 70 fades, as on release
1.7, and its aperture follows the 4-sample drift to within 0.072
samples; ``alignment_spread`` gives 0.093 to 0.096 samples at roll-off
0.5. ``reference_round`` ends with the trackers 0.24 to 0.73 samples
from their places (43, 42 and 43 of 64 fades handed to the raised
aperture, 130 to 132 changes of reference).

LT1 is the table of specification 5.1: ``dark_reference``,
``weak_first_reference`` at amplitudes 6, 8 and 12, ``weak_reference_noise``
at 12 and 14 with noise 8 and at 10 with noise 6, ``lone_weak_light`` at
4, 7 and 9, and ``weak_reference_alone`` at 0, seeds 1 to 3, with
``weak_reference_alone`` at 4 to 12 on seed 1 for the lights. Every
first light comes 781 cycles after the start, and every reference that a
lit aperture outshines moves at 1,038 cycles, outshone from 782. On
``lone_weak_light`` at amplitude 9, seed 1, the bench's decision check
lost its alignment once and found it again 63 symbols away with
``DROP_COUNT`` 0 (``slips 1 (net -63)``); the run judges no decisions,
and at 7% decision errors the search is not reliable.

3. Layout (LY3 to LY7, SO1)
===========================

LY3 is ``make all`` on commit 968fb61, whose light was 12 bits on bits 27
to 16 of ``wsmp_amplitude``, taken from every on-time interpolant of a
cycle and registered at the port. The partition's synthesis grew from
625,575 to 633,317 um2, and the top's global route left 79 gcell edges
over their adjusted capacity, one past its tracks, so the flow refused
detailed routing:

::

    [INFO FLW-0081] Global route: 79 gcell edges over their adjusted capacity, 1 of them beyond their tracks.
    [ERROR FLW-0082] Global route overflowed on 1 gcell edges, see build/maar_dc/5_1_grt.congestion.rpt.

The overflowing edges lay in the strip's south rows above ``u_ap2``,
among the broadcast nets to the partitions, and the 48 new wires ran
along the strip to the ring controller. Release 1.7 gives 12 edges over
and none past.

=====  ================================================  ==============  ===============  ==========
Run    Light                                             Partition       Partition use    Top route,
                                                         synthesis um2   tree / final     edges over
=====  ================================================  ==============  ===============  ==========
LY3    12 bits, four interpolants a cycle, port          633,317         not reached      79, 1 past
       register
LY4    6-bit float, four interpolants, port register     not kept        64.3% / 64.3%    12
LY5    6-bit float, one interpolant a cycle, port        629,313         63.7% / 64.0%    47
       register
LY6    as LY5 without the port register                  628,388         64.1% / 64.1%    49
LY7    as LY6, outline by the larger miss                628,388         63.6% / 63.5%    47
=====  ================================================  ==============  ===============  ==========

In LY6 the top's synthesis had grown by 2,167 um2, and the outline
search, which minimized the sum of the partition's and the strip's
misses, moved a row from the partition to the strip: 659.52 x 1614.06
um at 64.1% and the strip at 68.0%. LY7 (commit e5d64b9) minimizes the
larger of the two misses and keeps release 1.7's 659.52 x 1617.84 um,
the strip at 68.2% after global route and 68.7% at the end.

SO1 is the sign-off command's slack, electrical, clock, equivalence, RTL,
routing, antenna, structure and constraint groups on LY7's layouts: all
pass, the partition at +0.311 / +0.076 ns and the top at +0.465 /
+0.139 ns (release 1.7: +0.409 / +0.075 and +0.712 / +0.127 ns). Its
power and IR groups failed, since the bench's ``range_reference`` phase
still checked the return to the nearest whole sample.

4. Release runs (W31 to W33)
============================

W31 is ``make signoff`` on a clean checkout of aadc9b5 at eight
threads. The partition passed every group but its mutant run, 25 of 30
against 85%:

::

    FAIL  mutants      1 of 2 items passed, 1089 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 15 (all): rtl/dc_power_estimator.sv:199: u_estimator.light_mean[1] stuck at 0 as the condition of 'if (light_mean[b]) begin', in the logic of u_estimator.light_exponent
            note: survivor 110 (control): rtl/dc_power_estimator.sv:183: u_regs.ap_usable stuck at 0 in 'if (aligned_symbol[k] && !aligned_skip[k]) begin', in the logic of u_estimator.light_take

The mutant run mutates ``u_ap0`` alone and judges ``workload`` and
``status_bits``, and no judged check depended on the light of aperture 0
where its mean had its leading one at bit 1 (noise alone), or on the
lane of its first on-time interpolant. The top failed only its check of
the partition's verdict, and every own check passed. Its figures are
those of W33, whose layouts are the same.

W32, on a clean checkout of a63e798, compared the lights with the model
on every edge. The partition's mutant run caught 26 of 30, but the
design check failed at both levels, since the judged bench read
``dut.ap_light`` inside the design, and the top's netlist bench did not
build on it:

::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 6 places where the bench reaches inside the design: tb/maar_dc_tb.sv:501 dut.ap_light, ...

W32 was stopped. Commit 4ae984d keeps that comparison in the review
build and checks the light through the reference that it keeps: a
restart in ``light_reference`` with aperture 0 without light against
aperture 1 at amplitude 4, where the light-meter mutant moves the
reference.

W33 is ``make signoff`` on a clean checkout of 4ae984d at eight threads,
61 minutes. Both levels give SIGNOFF PASS, every own check passes,
and ``signoff run --release`` then passed on both levels on its build
(``signoff_excerpts.rst``, section 15). Its figures beside W30's are in
the release notes (section 4.7). The partition's mutant run caught 26 of
30 and 16 of 20 (survivors 2, 5, 9 and 22 of all mutants, 106, 107, 109
and 110 of the control mutants), and the top's 26 of 30 and 16 of 20
(3, 13, 18 and 31; 92, 94, 95 and 99). The drop at 1.25 times the power
is 0.689% on VDD and 0.713% on VSS in the partition and 0.428% and
0.339% in the top; summed along each partition's path it is at most
1.071% on VDD and 0.952% on VSS, so the chip may add 0.929% on VDD and
1.048% on VSS between its pads and the taps. The worst current density
is 46.8% of the DC limit in the partition, on the Metal1 VDD rail of its
top row beside a TopMetal1 strap, and 59.7% in the top, on a Metal5 VDD
strap by its third tap. Flat timing reads +0.273 ns of setup and +0.016
ns of hold, the latter on the framer link's ``frm_data[5]`` at the fast
corner, a path that the top's own sign-off times at +0.139 ns or more;
the flat analysis takes no clock reconvergence credit, and the top's
tree reaches 1.034 to 1.229 ns at the fast corner against 0.929 to
1.069 ns in release 1.7. The flat check passes, and the aim of +0.05 ns
is missed (release notes, section 4.6).
