.. ===========================================================================
.. grid.rst : supply grid analysis at the peak workload
.. ===========================================================================

==============================
Maar-DC supply grid analysis
==============================

1. Design
=========

The supply enters Maar-DC only at five VDD and five VSS taps on TopMetal2
along the north edge. TopMetal2 buses carry it along the top level's strip,
and TopVia2 arrays take it down to TopMetal1 straps that continue the
straps of the four partitions. Each partition carries its current on
full-height TopMetal1 straps from its north edge to the cell rails and the
SRAMs. At 1.25 times the power of the peak workload, the static drop of
both levels together must stay within 2% of the supply on each rail, and
the current in every wire and via under 70% of the technology's DC limit at
125 C.

The figures come from two whole sign-off runs, W1 on the partition (commit
5dc24b6) and W3 on the top (commit 94d52b4), and from the project's scripts
in ``tests/power``, which read those runs (section 7). The results are
summarized below.

==========================================  ===========  ==========  ==========
Item                                        Limit        VDD         VSS
==========================================  ===========  ==========  ==========
Partition drop at 1.25 x power              1.25%        0.402%      0.794%
Top drop at 1.25 x power, fed at the taps   0.75%        0.556%      0.303%
Sum of both levels' worst drops             2.0%         0.957%      1.097%
Current density, partition, worst           70%          41.7%       49.8%
Current density, top, worst                 70%          33.4%       28.9%
==========================================  ===========  ==========  ==========

Current density is given as a share of the DC limit at 125 C. W1 and W3
took their power over the whole workload run rather than its locked window
(section 2.3), so every figure in this document is below the peak that the
requirement names until both levels are run again.

2. Peak workload
================

2.1 Run and window
------------------

The peak workload is the testbench's run ``+test=workload``, phase
``workload``. All four apertures receive random PAM4 near the ADC's full
scale, at zero frequency offset, with skews of 0, 57, 124 and 195 words,
and the framer takes a beat in every cycle. The bench prints the window in
which the loops are locked and every beat is checked (``locked_from_ns``,
``locked_to_ns``). In W1 and W3 that window runs from 35,791 to 132,425 ns,
12,563 cycles of 7.692 ns. The run then goes on with the ``aperture_zero``
phase (register accesses, ring and core resets, a selector sweep and MBIST)
until 906,628 ns.

2.2 Activity in the window
--------------------------

``make workload_activity`` runs the workload with a probe bound into every
SRAM macro and every partition, counts over that window and over the whole
run, and checks that every SRAM reads and writes in each cycle of the
window and that every aperture is usable and joined in each. The probe runs
the RTL, whose SRAM enables equal the final netlist's cycle for cycle. A
port is counted as active in a cycle where its memory enable and its write
or read enable are high, on the BIST pins while BIST is selected.

The enable activity of the twelve SRAMs is listed below.

=====================  ============  ===========  ==========  =========
SRAM                   Window write  Window read  Run write   Run read
=====================  ============  ===========  ==========  =========
u_ap0, g_sram[0..2]    100.00%       100.00%      95.65%      91.79%
u_ap1, g_sram[0..2]    100.00%       100.00%      95.65%      93.69%
u_ap2, g_sram[0..2]    100.00%       100.00%      95.65%      93.70%
u_ap3, g_sram[0..2]    100.00%       100.00%      95.65%      93.72%
=====================  ============  ===========  ==========  =========

The three SRAMs of a partition share their enables, so each row holds three
equal lines of the probe's output. The apertures in the window are listed
below, with the largest sample magnitude seen (the ADC's range is -512 to
511).

==========  =======  ========  ========  ===========  =================
Aperture    Valid    Usable    Joined    Peak sample  Samples at limit
==========  =======  ========  ========  ===========  =================
u_ap0       100%     100%      100%      512          13
u_ap1       100%     100%      100%      469          0
u_ap2       100%     100%      100%      484          0
u_ap3       100%     100%      100%      453          0
==========  =======  ========  ========  ===========  =================

The window is therefore the requirement's peak, with full-scale random
PAM4 on all four apertures, the trackers locked, and every SRAM reading and
writing in each cycle.

2.3 Activity used by the sign-off runs
--------------------------------------

The sign-off command's power check simulates the workload run without cell
delays, with the level's final netlist, and gives power from the counted
activity of every pin. The partition's run counts the pins of ``u_ap0``
only, and the top's run counts each partition with the partition run's
power. In W1 and W3 the count spans the whole run of 906.6 us. Over it the
functional enables of ``u_ap0``'s SRAMs are high 91.30% (``A_MEN``) and
87.45% (``B_MEN``) of the time, and the probe's own whole-run counts agree
to four places. The whole run's activity is therefore lower than the
window's, so both sign-off configurations now take power over the window
(``[power]`` ``from_ns`` and ``to_ns`` name the bench's figures). The
SRAMs take 16.19 of the partition's 43.27 mW in W1, and the rest of the
logic also rests in parts of the later phase, so the power, drop and
current in sections 3 to 5 rise when the levels are run again.
``make workload_activity`` fails on W1 and W3 for this reason.

3. Power
========

3.1 Power of each level
-----------------------

Power is taken at the typical corner (typ_1p20V_25C, 1.2 V, 25 C), the
sign-off command's default, with extracted parasitics and the SDC's loads.
The figures of W1 and W3 are listed below.

===========================  ============  ============  ==============
Item                         Partition     Top's cells   Block
===========================  ============  ============  ==============
Run, commit                  W1, 5dc24b6   W3, 94d52b4   W3, 94d52b4
Total                        43.27 mW      13.82 mW      186.88 mW
Internal                     36.34 mW      8.61 mW
Switching                    6.92 mW       5.21 mW
Leakage at 25 C              0.006 mW      0.004 mW      0.029 mW
Clock network                5.02 mW       2.91 mW
SRAMs (3 x 5.40 mW)          16.19 mW                    64.76 mW
Partitions (4 x 43.27 mW)                                173.06 mW
Supply current at 1.2 V      36.05 mA                    155.74 mA
===========================  ============  ============  ==============

3.2 Corner and temperature
--------------------------

Switching and internal power scale with the square of the supply and
barely with temperature, and leakage grows with temperature. The grid is
checked at 1.25 times the typical corner's power. ``make leakage`` sums the
leakage of every instance from the kit's 125 C Liberty (slow_1p08V_125C,
the only 125 C characterization of the cells and the SRAM) and sets the
power at the top of the supply range (1.32 V, a factor of 1.21 on switching
and internal power) with that leakage against 1.25 times the sign-off
power, as listed below.

=========================================  ============  ============
Item                                       Partition     Block
=========================================  ============  ============
Leakage at 125 C                           0.029 mW      0.134 mW
Power at 1.32 V with leakage at 125 C      52.37 mW      226.23 mW
1.25 times the sign-off power              54.08 mW      233.61 mW
=========================================  ============  ============

Leakage at 125 C is under 0.1% of the power, so 1.25 times the typical
power bounds the block at the highest supply and temperature. Left out are
glitch power, since the activity comes from a simulation without delays,
and leakage at the fast process and 125 C, which the kit does not
characterize. Both must fit in the remaining margin of about 4% of the
power (1.71 mW in the partition, 7.38 mW in the block).

4. Static drop
==============

4.1 Method
----------

The sign-off command judges each level at 1 times the power against its
own share of the drop. The partition is fed as ideal sources at its supply
pins, the north ends of its TopMetal1 straps. The top is fed at the centres
of its ten taps (``power.sources`` in its configuration, which
``make tap_sources`` compares with the layout), and each partition draws
its 43.27 mW at its pins. Both analyses use the kit's resistances.

``make grid_drop`` reads both runs' node voltages, takes the worst drop of
each level and rail among the cells that draw current, and scales it by
1.25. The static analysis is linear in its load currents, so a drop at 1.25
times the power is 1.25 times the drop. It then adds the two levels' worst
drops, which bounds every path from a tap to a cell, and also the top's
drop at each partition's pins to that partition's worst.

4.2 Results
-----------

The worst drop of each level is listed below.

==========  ====  ========  ==========  ========  ========================================
Level       Net   At 1 x    At 1.25 x   Limit     Worst point (um)
==========  ====  ========  ==========  ========  ========================================
Partition   VDD   0.321%    0.402%      1.25%     ``u_buffer.read_word[14]`` (393.04, 245.18)
Partition   VSS   0.635%    0.794%      1.25%     ``adc_data_q[39]`` (659.34, 0.33)
Top         VDD   0.445%    0.556%      0.75%     ``clkbuf_0_clk`` (6.00, 11.85)
Top         VSS   0.242%    0.303%      0.75%     ``clkbuf_0_clk`` (6.00, 14.73)
==========  ====  ========  ==========  ========  ========================================

The limit at 1.25 times is 1.25 times each level's share (section 6.4). The
partition's worst VDD point lies in the logic band between its first and
second SRAM, whose short rails reach the straps only inside the band. Its
worst VSS point lies in the ADC input register row at the south edge, 1,584
um from the pins, on the row's half-width rail at the outline. The top's
worst point is the clock root at the south-west corner, fed through the
west margin's straps about 1.6 mm from the nearest bus.

The sum of the levels at 1.25 times the power is listed below.

====  ===============  =========  ========  ======  ==============================
Net   Partition worst  Top worst  Sum       Limit   Along a partition's path
====  ===============  =========  ========  ======  ==============================
VDD   0.402%           0.556%     0.957%    2.0%    0.669% (u_ap0) to 0.694% (u_ap3)
VSS   0.794%           0.303%     1.097%    2.0%    1.000% (u_ap3) to 1.007% (u_ap0)
====  ===============  =========  ========  ======  ==============================

Along a path, the top's drop at a partition's pins is 0.267% (``u_ap0``) to
0.292% (``u_ap3``) on VDD and 0.207% to 0.213% on VSS, at 1.25 times the
power.

4.3 Drop maps
-------------

The pictures below show the drop of each level at 1.25 times the power, the
worst point of each square of 13.2 um (partition) or 23.8 um (top), with
the feed boxes outlined in red and the worst point marked. Grey areas hold
no cell (the SRAMs, and in the top the partitions, which show the top's
drop at their pins). ``make drop_maps`` draws them with
``tests/power/drop_map.py`` from W1 and W3.

.. image:: images/dc_aperture_drop.png
   :width: 480

.. image:: images/maar_dc_drop.png
   :width: 420

5. Current density
==================

5.1 Limits at 125 C
-------------------

The technology LEF's ``DCCURRENTDENSITY`` values are the maximum current
densities of the SG13G2 Process Specification, section 2.15, which note A.v
of that document states for less than 0.01% failures in 11 years at 105 C.
The kit gives no value at 125 C. The limits are brought to 125 C at the
same lifetime by Black's equation, with a current exponent of 2 and an
activation energy of 0.9 eV, the upper end for aluminium lines, which gives
the larger reduction:

::

    J(125 C) / J(105 C) = exp( Ea / (2 k) x (1 / 398.15 K - 1 / 378.15 K) ) = 0.500

The limits used are listed below. A wire's limit is its density times its
width, and a via's is given for each cut.

===========  ===================  ============  ==============
Layer        LEF, 105 C           At 125 C      70% of that
===========  ===================  ============  ==============
Metal1       1 mA/um              0.50 mA/um    0.35 mA/um
Metal2 to 5  2 mA/um              1.00 mA/um    0.70 mA/um
TopMetal1    15 mA/um             7.50 mA/um    5.25 mA/um
TopMetal2    16 mA/um             8.00 mA/um    5.60 mA/um
Via1 to 4    0.4 mA a cut         0.20 mA       0.14 mA
TopVia1      1.4 mA a cut         0.70 mA       0.49 mA
TopVia2      10 mA a cut          5.00 mA       3.50 mA
===========  ===================  ============  ==============

5.2 Method
----------

``make current_density`` reads the current of every segment that the
sign-off command's drop analysis writes, scales it by 1.25 and holds it
against the limit. A wire segment counts at the narrower extent of the
net's merged metal through its middle. The analysis splits a via array
into cuts and merges nearby nodes, so a via segment stands for some cuts
of one array. The script finds the placed via of the routed DEF that each
via segment lies in, adds the segments' currents of each array and shares
the sum evenly among its cuts. A segment found in no placed via counts as a
single cut (6 Via4 segments of W1, and 16 Via4, 33 TopVia1 and 109 TopVia2
segments of W3). The earlier rule, which held every via segment against one
cut, put the TopVia2 arrays under the top's VDD taps at 74% of the 125 C
limit, so the sharing rule decides that figure.

5.3 Results
-----------

The ten worst items of each layer of the partition (W1) are listed below,
in percent of the limit at 125 C, at 1.25 times the power.

===========  ====================================================  =======================
Layer        Ten worst, percent                                    Worst, net and place
===========  ====================================================  =======================
Metal1       49.8 41.7 41.2 39.0 37.3 35.4 35.3 35.0 34.7 34.3     VSS (422.61, 823.82)
Via1 to 4    10.8 10.8 5.4 4.7 4.6 4.6 4.4 4.4 4.2 3.9             VSS (455.36, 7.56)
Metal4       6.2 6.0 6.0 5.8 5.6 5.6 5.5 5.5 5.5 5.5                VSS (385.42, 663.19)
Metal5       4.9 4.1 3.9 3.3 3.3 3.2 3.2 3.1 3.0 3.0                VDD (397.77, 762.48)
TopVia1      12.4 12.4 1.5 1.4 1.3 1.3 1.3 1.3 1.2 1.1              VSS (455.36, 7.56)
TopMetal1    3.9 3.9 3.9 3.9 3.9 3.9 3.9 3.9 3.9 3.8                VSS (145.00, 1578.16)
===========  ====================================================  =======================

Via1 to Via4 are listed once, since every stack of the partition carries
the same current through its four levels. The worst two stacks join a
1.64 um TopMetal1 stub at the south edge through a single TopVia1 cut. The
ten worst items of each layer of the top (W3) are listed below.

===========  ====================================================  =======================
Layer        Ten worst, percent                                    Worst, net and place
===========  ====================================================  =======================
Metal1       33.4 29.0 28.9 27.9 24.6 24.0 23.1 23.1 21.9 21.8     VDD (2033.74, 1878.91)
Via1 to 3    21.4 20.8 10.7 10.7 10.4 10.4 4.6 4.2 4.0 4.0          VDD (7.04, 11.34)
Metal4       10.5 10.4 10.4 10.1 10.0 10.0 9.9 9.8 9.8 9.8          VDD (813.44, 1842.72)
Via4         9.4 9.3 9.3 9.2 9.0 8.5 8.5 8.5 8.5 8.5                VDD (2537.12, 1874.82)
Metal5       28.0 26.2 25.2 24.8 24.7 22.8 22.6 21.4 21.3 21.0     VDD (1416.18, 1874.82)
TopVia1      8.7 7.6 7.3 6.5 5.7 5.7 5.2 4.5 4.4 3.9                VDD (2543.88, 1874.82)
TopMetal1    16.8 16.0 14.6 14.0 13.9 13.8 13.7 13.7 13.2 13.1     VDD (2543.88, 1880.66)
TopVia2      6.3 5.5 5.2 5.2 5.1 5.1 4.8 4.5 4.4 3.8                VDD (2543.88, 1893.36)
TopMetal2    23.3 22.2 22.2 22.2 21.2 20.2 19.9 19.8 19.4 19.3     VDD (816.11, 1889.93)
===========  ====================================================  =======================

Every item of both levels is under 70%. The worst items of both levels
are Metal1 rail segments.

6. Grid design
==============

6.1 Partition
-------------

The partition's grid is built by ``flow/dc_aperture/pdn.tcl``. Its layers
in W1 are listed below.

==========  =====  ========  ================  ==========================================
Layer       Dir.   Width     Pitch, each net   Extent
==========  =====  ========  ================  ==========================================
Metal1      H      0.44 um   7.56 um           every cell row, rails alternating
Metal5      H      3.0 um    15 um             over the SRAM column only (45 VSS, 42 VDD)
TopMetal1   V      10 um     40 um             full height, 18 VDD from x = 5 um and
                                               17 VSS from x = 25 um (strap centres)
==========  =====  ========  ================  ==========================================

The VDD straps cover 26% of the partition's 696 um width and the VSS straps 24%. The via
arrays are listed below.

====================  ================  ===================================
Joint                 Array             Count (VDD, VSS)
====================  ================  ===================================
Metal1 to TopMetal1   1 x 4 cuts on     2,669, 2,553 stacks
                      each of Via1 to
                      Via4 and TopVia1
SRAM pins to Metal5   6 x 9 and 6 x 6   1,008, 1,080
                      Via4
Metal5 to TopMetal1   3 x 11 TopVia1    462, 450
====================  ================  ===================================

The supply pins are the north 5 um of each strap, so the partition's own
analysis feeds it where the top joins it. At 1.25 times the power each VDD
strap carries 2.04 to 2.77 mA and each VSS strap 2.19 to 2.94 mA, the most
over the SRAM column.

6.2 Top
-------

The top's grid is built by ``flow/maar_dc/pdn.tcl``. Its layers in W3 are
listed below.

==========  =====  ========  ================  ==========================================
Layer       Dir.   Width     Pitch, each net   Extent
==========  =====  ========  ================  ==========================================
Metal1      H      0.44 um   7.56 um           rows of the strip, the port band and
                                               the margins
Metal4      V      0.6 um    10.08 um          strip and margins, stubs in the band
Metal5      H      1.6 um    30.24 um          strip and margins, none over channels
Metal5      H      2.0 um    one pair          along the port band
TopMetal1   V      10 um     40 um             strip, one above each partition strap,
                                               with a joint over each partition pin
TopMetal1   V      7.0 um    one pair          west margin, VSS full height, VDD in the
                                               strip with 3.5 um below it
TopMetal1   V      3.5 um    one pair          east margin, full height
TopMetal2   H      16 um     40 um             seven buses of each net over the strip,
                                               the north VDD bus cut around each VSS tap
TopMetal2   H      2.0 um    one pair          along the port band
==========  =====  ========  ================  ==========================================

The via arrays are listed below.

====================  ================  ===================================
Joint                 Array             Count (VDD, VSS)
====================  ================  ===================================
Metal1 to Metal4      single cuts       13,088, 13,063 stacks
Metal4 to Metal5      4 x 1, 5 x 1      3,266, 3,288
Metal5 to TopMetal1   1 x 11 (also      898, 864
                      1 x 3, 1 x 7)
TopMetal1 to          8 x 5 (also       498, 480
TopMetal2, buses      8 x 3)
TopMetal1 to          1 x 5 (also       73, 70
TopMetal2, band       1 x 3, 1 x 1)
====================  ================  ===================================

6.3 Taps
--------

Each tap is a 30 x 16 um TopMetal2 pin whose north edge lies 2 um inside
the die. The VSS tap stands 60 um east of its VDD tap on a cut in the north
VDD bus and reaches down to the VSS bus below. The taps of W3 and their
currents are listed below. ``make grid_drop`` takes each tap's current as
the sum of the segment currents that cross the feed box, which can count a
returning current twice, so these figures are upper bounds. Their sums are
158.98 mA (VDD) and 161.22 mA (VSS) against the 155.74 mA that the block
draws at 1 times the power.

=====  =========================  ===========  ===============
Net    Centre (um)                At 1 x       At 1.25 x
=====  =========================  ===========  ===============
VDD    (255.505, 1893.36)         25.5 mA      31.9 mA
VDD    (826.510, 1893.36)         33.7 mA      42.2 mA
VDD    (1397.520, 1893.36)        30.0 mA      37.5 mA
VDD    (1968.530, 1893.36)        33.8 mA      42.3 mA
VDD    (2539.535, 1893.36)        35.9 mA      44.9 mA
VSS    (315.505, 1893.36)         33.2 mA      41.5 mA
VSS    (886.510, 1893.36)         32.6 mA      40.7 mA
VSS    (1457.520, 1893.36)        32.5 mA      40.7 mA
VSS    (2028.530, 1893.36)        31.8 mA      39.7 mA
VSS    (2599.535, 1893.36)        31.1 mA      38.9 mA
=====  =========================  ===========  ===============

6.4 Split of the drop between the levels
----------------------------------------

The drops of the two levels add along every path from a tap to a cell. The
2% at 1.25 times the power is 2% / 1.25 = 1.6% at the power where the
sign-off command analyses each level. The partition takes 1.0% and the top
0.6% (``ir_drop_pct`` in ``signoff/dc_aperture.limits.toml`` and
``signoff/maar_dc.limits.toml``). The partition gets the larger share
because its current runs 1.6 mm along its straps to the south edge and then
through via stacks and rails, about half of it on the straps by the
estimate of the specification, section 10.8. The top carries the current
about 300 um from the taps across the strip on TopMetal2 buses of 16 um.
W1 uses 64% of the partition's share and W3 74% of the top's.

7. Repeating the analysis
=========================

Every target reads finished sign-off runs and starts none. The run folders
are ``AP_SIGNOFF_OUT`` and ``TOP_SIGNOFF_OUT`` (default
``build/signoff/dc_aperture`` and ``build/signoff/maar_dc``), or
``SIGNOFF_OUT`` with ``LEVEL`` for one level, and the logs go to
``build/power``. The targets are listed below.

==========================  ==================================================
Target                      Result, and what fails it
==========================  ==================================================
``make workload_activity``  the tables of section 2, fails if an SRAM rests
                            or an aperture is not locked in the window, if
                            the probe disagrees with the sign-off activity,
                            or if a run took power outside the window
``make grid_drop``          section 4 and the taps of section 6.3, fails over
                            a level's share or 2% in sum, or where the feeds
                            carry less than the block draws
``make leakage``            section 3.2, fails if the bound exceeds 1.25
                            times the power or a Liberty is not at 125 C
``make current_density``    section 5 for ``LEVEL``, fails over 70% or where
                            a LEF differs from the one the run read
``make drop_maps``          the two pictures of section 4.3
``make grid``               all but the pictures, on both levels
==========================  ==================================================

A missing file, an unread line or a missing figure fails each target. Each
script was seen to fail on a bad input: a top share of 0.4%, the typical
Liberty in place of the 125 C one, the new outline's partition abstract
with W3, a window from 0 ns, and a folder without a run.

8. What was run
===============

Every figure above comes from ``make grid`` and ``make drop_maps`` on W1
and W3, all of whose checks ran. ``make grid`` fails on them only in
``workload_activity``, because both took power over the whole run. Not run
are a sign-off run with the locked window, a drop analysis at the slow or
fast corner, a dynamic drop analysis, and an electromigration check of
signal wires. The current limits at 125 C rest on the activation energy
and current exponent of section 5.1, which the kit does not give.
