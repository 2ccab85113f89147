.. ===========================================================================
.. release16.rst : layout and defect runs of release 1.6
.. ===========================================================================

=====================================================================
Release 1.6 runs: W21 to W26, LM1, K1, H1, Q1, D3, D6, CD1 and SL1-3
=====================================================================

1. Load limit at the top (W21, LM1)
===================================

Run W21 was ``make signoff`` on a clean checkout of commit 33830a8, the
first layout of release 1.5's sources, at six threads. The partition
passed (29 checks). The top failed its electrical group on one pin in
every mode at the slow corner:

::

    FAIL  electrical   25 of 28 items passed, 69 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4931/Y 305.8 fF (at most 300)
    SIGNOFF FAIL maar_dc (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

``rebuffer4931`` is an inv_1 that drives a 920 um net. The router's
extraction read the net at 270 fF, so the repair on the routed top saw
no violation. The top's final step now extracts the routed wires and
repairs load and slew with margins of 15% before its timing repair,
followed by an incremental reroute (commit d838172).

Run LM1 (named C1 in the message of commit d838172) applied that step to W21's routed top and ran the sign-off
command's electrical and slack groups on the result. The repair resized
3 cells, the driver among them, and added 1 buffer. A first try ran the
repair on the placement's wire estimate, without extracting first: it
found no violation, and the sign-off command still read the pin at
303.5 fF (electrical 25 of 28). The results are listed below.

=============================  ===================  ===================
Figure                         W21                  LM1
=============================  ===================  ===================
Driver of the 920 um net       inv_1, 305.8 fF      inv_2
Router violations              0                    0
Electrical group               25 of 28             28 of 28
Slack group                    72 of 72             72 of 72
=============================  ===================  ===================

2. Clock slew in the capture bands (W22, K1)
============================================

Run W22 was ``make signoff`` on a scratch commit of the mended sources
(1d41a26, not kept) at six threads, in which the bench did not yet match
the RTL. The workload run failed on its first differing beat:

::

    ERROR 33779.4 ns cycle 4391: beat 1168 differs from the model: design dea6 at cycle 4391, model dfa6 at cycle 4391

Every group that runs the bench failed with it, and so did power and IR,
which take their activity from the workload run, and the top's levels
and goals groups. Those failures say nothing of the layout. Of the
layout groups, the partition failed its clocks group:

::

    FAIL  clocks       18 of 21 items passed, 487 s
            fail slew/func/typ_1p20V_25C: 181.94 ps (at most 150), u_buffer.read_word[16]$_DFF_PN0_/CLK; 4 of 2905 pins over

The four pins are read capture flops of ``u_buffer`` in the fenced band
above SRAM 1. Legalization had moved their leaf buffers out of the band,
past SRAM 2, where they drove 300 um wires. A clock buffer whose
registers all lie in one fenced band now joins that band at their centre
before legalization (commit 781f377), which moved 16 buffers in W22's
placement.

Run K1 laid out W22's partition again from the clock tree on and ran the
sign-off command's clocks, slack and electrical groups. The results are
listed below.

=============================  ===================  ===================
Group                          W22                  K1
=============================  ===================  ===================
Clocks                         18 of 21             21 of 21
Slack                          63 of 63             63 of 63
Electrical                     28 of 28             28 of 28
=============================  ===================  ===================

W22's top also failed its floorplan check on the final layout, with the
strip at 69.5% against 68% within a point (68.9% after global routing,
67.8% and 68.4% in W21). K1 did not lay out the top; section 3 follows
the reading.

3. Strip utilization at the top (W23, H1)
=========================================

W23 (``make signoff`` on a clean checkout of 781f377, eight threads)
signed off the partition (setup +0.387 ns, hold +0.081 ns) and gave the
top's sign-off setup +0.191 ns and hold +0.113 ns, but the top's final
layout filled 69.3% of the strip (68.2% after global routing). The final
repair had found 133 endpoints under its hold margin of 0.12 ns, most of
them scan data inputs between 0.09 and 0.12 ns, and added 505 hold
buffers, against 7 endpoints and 366 buffers in W21. The run was stopped
during the top's sign-off.

The margin of 0.12 ns held 0.07 ns for the ring and framer inputs that
flat timing had read below the layout session in run O8, and those inputs
carry delay cells at their ports since then. Four variants of the top's
final step ran on W23's routed top, at four threads, then the chosen one
at eight as ``make signoff`` runs it (H1).

==========================  =============  ============  ===============
Final step                  Hold buffers   Resized       Strip
==========================  =============  ============  ===============
W23: setup 0.45, hold 0.12  505            242           69.3%
setup 0.40, hold 0.12       505            112           69.2%
setup 0.45, hold 0.09       249            242           68.9%
setup 0.40, hold 0.09       249            112           68.7%
area recovery, 0.45, 0.12   504            329           69.3%
H1: setup 0.45, hold 0.09   249            242           68.9%
==========================  =============  ============  ===============

Flat timing of H1's layout passed in every mode and corner with hold
+0.073 ns (inside the partition) and setup +0.383 ns. A setup margin of
0.40 ns would have left the top's sign-off setup near +0.14 ns, below its
aim of +0.15 ns (W23 read +0.191 ns at 0.45 ns and +0.464 ns in the
session), so only the hold margin changed (commit 2774ff0).

4. Equivalence of the gain product (W24, Q1)
============================================

W24 (``make signoff`` on a clean checkout of 2774ff0) gave SIGNOFF PASS
at both levels, the strip at 68.9%, and the partition's final netlist
proved equal to its RTL. Two own checks failed. ``make slicer_slots``
compares the slot slicer with a per-lane computation whose gain loop was
still release 1.5's, and failed at the third or fourth cycle (gain 1267
against 1304); the per-lane computation now follows specification 3.11
(commit b0b27fc). The top's equivalence check left 16 compare points
undecided, the bits of the gain register's next value, the product of
the error and the gain over 124 inputs:

::

    diagnosis: not decided (budget-exhausted): _2565_[0]:data (7225 gates
      over 124 inputs and registers), ...
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 16 compare points are
      not decided
    Equivalence of maar_dc: exit 2 after 601 s

The same job at four threads and 1,800 s ended the same way. Release
1.5's product, with an error of ``64 - |soft|``, had proved within 600 s.
Every term of the new error is even, so the product now takes half the
error, and the step is formed as (err / 2 * g + 512) >>> 10, which equals
(err * g + 1024) >>> 11 bit for bit (commit 3bdeb06). The run was stopped
during the own checks.

=============================  ===========  ===========  ===============
Form of the product            Top area     Proof        Partition
=============================  ===========  ===========  ===============
err * g, W24                   258,233 um2  undecided    659.52 x 1617.84
(err / 2) * g, Q1              258,137 um2  41 s         659.52 x 1617.84
half targets and terms         258,786 um2  44 s         660.96 x 1621.62
=============================  ===========  ===========  ===============

The partition's outline search weighs the top's synthesized area, and
the third form's area took it to an outline over the partition's and the
die's area limits. W25 is release 1.6's run on commit 3bdeb06.

5. Tracker walk (D3a, D3b)
==========================

Run D3a traced the walk of the trackers' common offset on release 1.5's
RTL and model. The tracker filter's truncating shift settled every
tracker 0.0018 samples early. The Gardner detector on the combined
samples and the trackers' correlators settle 0.005 to 0.012 samples
apart, depending on the fractional delay. A held reference therefore sat
off the others by that gap times the weight sum over its own weight,
while its weight fell to 52 to 165, and each change of reference handed
the offset to every tracker: from -0.39 to -7.25 samples over 107 changes
on seed 1. A decision-directed detector in the NCO removed the walk, with
the offset moving by at most 0.012 samples over 70 fades. It was not
taken, because the requirements ask for a Gardner detector on the
combined signal.

Run D3b is the mend. The filter carries a 15-bit remainder, and the
reference's tracker returns its offset to 0 by 4/65536 of a sample a
cycle, with a dead zone of 8 LSB either side. Half that rate was too
slow, with 0.70 samples after 70 fades and 8.15 after 1,000. The results
on three seeds are listed below.

=====================================  =====================  =====================
Figure                                 Release 1.5            D3b
=====================================  =====================  =====================
Largest offset, 70 fades               6.97 / 1.21 / 1.53     0.107 / 0.031 / 0.037
Drifting aperture after 4 samples      -8.625 on seed 1,      -4.09 / -3.97 / -3.97,
                                       range flag, out of     in the sum
                                       the sum
Largest offset, 1,000 fades            8.625, range flag      0.105 / 0.031 / 0.037
Decision errors, 1,000 fades           15 / 77 / 98           12 / 54 / 78
Symbols dropped, 1,000 fades           0 / 9 / 9              0 / 0 / 0
Tracker unit area                      31,565 um2             33,593 um2
=====================================  =====================  =====================

``make ref_seeds`` passes 120 of 120, and the loop latencies stay at 15
and 16 cycles. The mend leaves a few weaknesses. A handover to an
aperture at a negative whole-sample offset drops one symbol a sample
while the NCO follows the return (4 symbols from -4 samples). A
returning reference can lose its place to the weak rule, with 159 changes
of reference against 105 in seed 1's 70 fades. The alignment spread of
``ref_fade`` during a return is 0.175 samples against 0.075, and the
detector gap itself remains, so the reference lies 0.02 to 0.09 samples
off the others.

6. Reset entry (D6)
===================

The first attempt at the reset defect used a synchronizer that sampled
the pin on the clock, so that each domain entered reset on the third
edge of its clock. A four-state run of the power-up showed
``DROP_COUNT`` and ``OVF_COUNT`` reading 2 after reset. A core released
at its minimum length of 16 cycles could leave reset before the ring
domain entered it, 150 ns after the pin, and serve a random request.
That attempt was dropped.

Run D6 is the mend. ``dc_reset_sync`` keeps its asynchronous assertion
and two-flop release, and the registered stage after it loses its
asynchronous clear. Each domain enters reset on the first edge of its
clock after the pin falls and leaves it on the third after the pin
rises. The framer link's output register and the ring's pin register
are cleared by the registered reset one edge later, and ``mbist_done``
and ``mbist_fail`` just after the first edge. ``reset_link`` passes,
where every reset point changed an output between edges on release 1.5.

7. Current density of the partition's north rows (W25, CD1)
===========================================================

Run W25 signed off both levels, but the project's current-density check
failed on the partition: 74.3% of the DC limit at 125 C, at 1.25 times
the workload's power, on three Metal1 VDD segments of the top row's rail
(x 405 to 418 um, y 1614.06 um, 0.163 mA against 0.220 mA), against the
bound of 70%. The next worst rail read 46% (y 260.82 um).

The port buffers stand in the rows under the north pins: 213 of the 231
buffers of the north ports have their origin in the top four rows, and
the VDD rail at 1614.06 um feeds the two rows that hold 138 of them. The sign-off run's
solver takes 20 ohm for each cut of Via1 to Via4, so a stack of four cuts
a layer weighs about 20 ohm from Metal1 to Metal5, more than the 40 um of
0.44 um rail between two stacks of a net (about 12 ohm at 0.135 ohm a
square). The current of a crowded stretch therefore runs along the rail
to several stacks: at the workload's power, the segment east of the
stack at x 405 um carried 0.131 mA, the stack itself 0.060 mA.

Run CD1 added stacks from Metal1 to Metal5 under the other net's straps
on the four rails of the top rows, and a Metal5 tie 1 um wide along each
of those rails, to W25's routed partition (a scratch session, wiring left
as it was), wrote the DEF and solved both nets' grids with the sign-off
run's own solver script and powers, read from that DEF instead of its
database. The same script on W25's unchanged DEF gave W25's figures
exactly. The project's check was then run on the results.

==========================================  ============  ============  ============
Figure                                      W25           Midway        Every 10 um
==========================================  ============  ============  ============
Worst Metal1 segment, VDD                   74.3%         52.8%         46.2%
Place of the worst                          top row       top row       y 260.82 um
Worst Metal1 segment, VSS                   43.7%         43.7%         43.7%
Worst via, VDD                              13.9%         11.7%         11.7%
==========================================  ============  ============  ============

The midway stacks were kept (commit 8c7d104): stacks every 10 um gain
little more and block more of the band's Metal2 to Metal4. The pins stay
where they were, since the new stacks stand at least 3.78 um inside the
edge and in the columns of the edge rail's own stacks. Run W26 laid the
partition out with the new grid and read 52.7% (section 8).

8. Setup of mbist_en at the top (W26, SL1 to SL3)
=================================================

Run W26 was ``make signoff`` on a clean checkout of commit 8c7d104 at
eight threads. The partition gave SIGNOFF PASS (setup +0.381 ns, hold
+0.063 ns) with a current density of 52.7%. The top failed its slack
group in two modes:

::

    FAIL  slack        70 of 72 items passed, 52 s
            fail setup/func/slow_1p08V_125C: -0.002548 ns (at least 0), u_mbist_controller.mbist_en$_DFF_PP0_/Q to u_ap3/mbist_en; 1 of 3486 endpoints miss, by 0.002548 ns in all
            fail setup/mbist/slow_1p08V_125C: -0.002548 ns (at least 0), u_mbist_controller.mbist_en$_DFF_PP0_/Q to u_ap3/mbist_en; 1 of 3486 endpoints miss, by 0.002548 ns in all

W26 was stopped during the top's sign-off. CI on a clean checkout of the
same commit, at four threads, laid out the same top and failed the same
way. The path runs from the MBIST controller in the north strip to the
far partition through six sg13g2_buf_1, four of them on 112 to 237 fF
of wire, with slews up to 1.5 ns. The top's final step read the
design's worst slack at +0.467 ns, this path included, and left it. Its setup margin of 0.45 ns covers the mean gap to
sign-off's extraction, which reads the wires about 15% heavier, but the
delay of a weak driver on a long wire grows with the whole of that
difference.

Three changes of the top's final step ran on CI's routed top, each
followed by the sign-off command's slack and electrical groups.

=====  =========================================  ===========  ===========  =====
Run    Change                                     Setup ns     Hold ns      Strip
=====  =========================================  ===========  ===========  =====
CI     none                                       -0.003       +0.137       67.4%
SL1    wires of paths near the target priced      +0.598       +0.138       67.6%
       15% heavier, 1.5% of the period in hand
SL2    session maximum transition 0.75 ns         +0.451       +0.137       67.8%
SL3    setup margin 0.55 ns                       +0.357       +0.137       67.4%
=====  =========================================  ===========  ===========  =====

SL1 was kept (commit 7e2dd77): it prices the wires as sign-off reads them,
and gives the most slack. Electrical passed 28 of 28 in each.
