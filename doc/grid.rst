.. ===========================================================================
.. grid.rst : supply grid analysis at the peak workload
.. ===========================================================================

==============================
Maar-DC supply grid analysis
==============================

1. Design
=========

The supply enters Maar-DC only at five VDD and five VSS taps on TopMetal2
along the north edge. Two pairs of TopMetal2 buses carry it along the
north edge of the top level's strip, and TopVia2 arrays take it down to
TopMetal1 straps that continue the straps of the four partitions. Each
partition carries its current on full-height TopMetal1 straps from its
north edge to the cell rails and the SRAMs. At 1.25 times the power of the
peak workload, the static drop of both levels together must stay within 2%
of the supply on each rail, and the current in every wire and via under
70% of the technology's DC limit at 125 C.

The figures come from the release run W7, ``make signoff`` on a clean
checkout of commit 5470e47, whose sign-off runs of both levels take power
over the workload's locked window (section 2), and from the project's
scripts in ``tests/power``, which read those runs (section 7). In W7 each
SRAM clock pin of the partition has a buffer of its own. The results are
summarized below.

==========================================  ===========  ==========  ==========
Item                                        Limit        VDD         VSS
==========================================  ===========  ==========  ==========
Partition drop at 1.25 x power              1.25%        0.752%      0.674%
Top drop at 1.25 x power, fed at the taps   0.75%        0.368%      0.311%
Sum of both levels' worst drops             2.0%         1.121%      0.985%
Current density, partition, worst           70%          71.9%       51.2%
Current density, top, worst                 70%          45.1%       37.2%
==========================================  ===========  ==========  ==========

Current density is given as a share of the DC limit at 125 C. One Metal1
rail of the partition exceeds the bound (section 5.3), so the
current-density check fails on W7.

2. Peak workload
================

2.1 Run and window
------------------

The peak workload is the testbench's run ``+test=workload``, phase
``workload``. All four apertures receive random PAM4 near the ADC's full
scale, at zero frequency offset, with skews of 0, 57, 124 and 195 words,
and the framer takes a beat in every cycle. The bench prints the window in
which the loops are locked and every beat is checked (``locked_from_ns``,
``locked_to_ns``). In W7 that window runs from 35,791 to 132,425 ns,
12,563 cycles of 7.692 ns. The run then goes on with the ``aperture_zero``
phase (register accesses, ring and core resets, a selector sweep and MBIST)
to its end.

2.2 Activity in the window
--------------------------

``make workload_activity`` runs the workload with a probe bound into every
SRAM macro and every partition, counts over that window and over the whole
run, and checks that every SRAM reads and writes in each cycle of the
window and that every aperture is usable and joined in each. The window's
counts decide, since the whole run's length (126,278 cycles in W7) follows
the testbench's later phases. The probe runs the RTL, whose SRAM enables
equal the final netlist's cycle for cycle. A port is counted as active in a
cycle where its memory enable and its write or read enable are high, on the
BIST pins while BIST is selected.

The enable activity of the twelve SRAMs is listed below.

=====================  ============  ===========  ==========  =========
SRAM                   Window write  Window read  Run write   Run read
=====================  ============  ===========  ==========  =========
u_ap0, g_sram[0..2]    100.00%       100.00%      95.94%      92.28%
u_ap1, g_sram[0..2]    100.00%       100.00%      95.94%      94.05%
u_ap2, g_sram[0..2]    100.00%       100.00%      95.94%      94.07%
u_ap3, g_sram[0..2]    100.00%       100.00%      95.94%      94.08%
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
power. Both configurations take the count over the bench's locked window
(``[power]`` ``from_ns`` and ``to_ns``), and both runs of W7 report
``workload_ns`` = 96,634 ns. Over it the functional enables of ``u_ap0``'s
SRAMs (``A_MEN``, ``B_MEN``) are high in 100.00% of the cycles, and the
probe's own window counts agree. ``make workload_activity`` passes on
W7.

3. Power
========

3.1 Power of each level
-----------------------

Power is taken at the typical corner (typ_1p20V_25C, 1.2 V, 25 C), the
sign-off command's default, with extracted parasitics and the SDC's loads.
The top's run counts each partition at the partition run's power. The
figures of W7 are listed below.

===========================  ============  ============  ==============
Item                         Partition     Top's cells   Block
===========================  ============  ============  ==============
Total                        61.94 mW      22.50 mW      270.24 mW
Internal                     48.97 mW      12.98 mW
Switching                    12.96 mW      9.51 mW
Leakage at 25 C              0.006 mW      0.004 mW      0.029 mW
Clock network                5.51 mW       2.58 mW
SRAMs (3 x 5.75 mW)          17.24 mW                    68.97 mW
Partitions (4 x 61.94 mW)                                247.74 mW
Supply current at 1.2 V      51.61 mA                    225.20 mA
===========================  ============  ============  ==============

The partition's clock network takes 0.09 mW more than in W5, for the
nine SRAM clock buffers that W7 adds.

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
Leakage at 125 C                           0.028 mW      0.131 mW
Power at 1.32 V with leakage at 125 C      74.96 mW      327.09 mW
1.25 times the sign-off power              77.42 mW      337.80 mW
=========================================  ============  ============

Leakage at 125 C is under 0.1% of the power, so 1.25 times the typical
power bounds the block at the highest supply and temperature. Left out are
glitch power, since the activity comes from a simulation without delays,
and leakage at the fast process and 125 C, which the kit does not
characterize. Both must fit in the remaining margin of about 4% of the
power (2.46 mW in the partition, 10.71 mW in the block).

4. Static drop
==============

4.1 Method
----------

The sign-off command judges each level at 1 times the power against its
own share of the drop. The partition is fed as ideal sources at its supply
pins, the north ends of its TopMetal1 straps. The top is fed at its ten
taps (``power.sources`` in its configuration, which ``make tap_sources``
compares with the layout), and each partition draws the partition run's
power at its pins. Both analyses use the kit's resistances.

``make grid_drop`` reads both runs' node voltages, takes the worst drop of
each level and rail among the cells that draw current, and scales it by
1.25. The static analysis is linear in its load currents, so a drop at 1.25
times the power is 1.25 times the drop. It then adds the two levels' worst
drops, which bounds every path from a tap to a cell, and also the top's
drop at each partition's pins to that partition's worst.

4.2 Results
-----------

The worst drop of each level in W7 is listed below. The sign-off command's
drop check reports the same points at 1 times the power.

==========  ====  ========  ==========  ========  ========================================
Level       Net   At 1 x    At 1.25 x   Limit     Worst point (um)
==========  ====  ========  ==========  ========  ========================================
Partition   VDD   0.602%    0.752%      1.25%     ``adc_data_q[37]`` (637.36, 10.82)
Partition   VSS   0.539%    0.674%      1.25%     ``adc_data_q[10]`` (493.74, 15.45)
Top         VDD   0.294%    0.368%      0.75%     ``clkbuf_0_clk`` (6.00, 11.85)
Top         VSS   0.249%    0.311%      0.75%     ``clkbuf_0_clk`` (6.00, 14.73)
==========  ====  ========  ==========  ========  ========================================

The limit at 1.25 times is 1.25 times each level's share (section 6.4).
Both worst points of the partition lie in the ADC input register row at
the south edge, about 1,570 um from the pins, at the far end of the
straps. The top's worst point is the clock root at the south-west corner,
fed through the west margin's straps about 1.7 mm from the nearest bus.
The next worst VDD points of the top, at 0.359%, are the framer link's
output registers at the east edge.

The sum of the levels at 1.25 times the power is listed below.

====  ===============  =========  ========  ======  ==============================
Net   Partition worst  Top worst  Sum       Limit   Along a partition's path
====  ===============  =========  ========  ======  ==============================
VDD   0.752%           0.368%     1.121%    2.0%    1.050% (u_ap1) to 1.096% (u_ap3)
VSS   0.674%           0.311%     0.985%    2.0%    0.881% (u_ap2) to 0.908% (u_ap0)
====  ===============  =========  ========  ======  ==============================

Along a path, the top's drop at a partition's pins is 0.297% (``u_ap1``) to
0.343% (``u_ap3``) on VDD and 0.207% (``u_ap2``) to 0.234% (``u_ap0``) on
VSS, at 1.25 times the power.

4.3 Drop maps
-------------

The pictures below show the drop of each level at 1.25 times the power,
the worst point of each square of 13.2 um (partition) or 22.1 um (top),
with the feed boxes outlined in red and the worst point marked. Grey areas
hold no cell (the SRAMs, and in the top the partitions, which show the
top's drop at their pins). ``make drop_maps`` draws them with
``tests/power/drop_map.py`` from W7.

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
single cut (6 Via4 segments of the partition, and 17 Via4 and 9 TopVia1
segments of the top in W7). Holding every via
segment against one cut would overstate the arrays under the top's taps,
so the sharing rule decides those figures.

5.3 Results
-----------

The ten worst items of each layer of the partition (W7) are listed below,
in percent of the limit at 125 C, at 1.25 times the power.

===========  ====================================================  =======================
Layer        Ten worst, percent                                    Worst, net and place
===========  ====================================================  =======================
Metal1       71.9 71.9 71.9 70.8 69.2 69.2 62.9 61.1 60.0 57.5     VDD (424.53, 517.86)
Via1 to 4    8.1 7.7 7.0 7.0 6.8 6.7 6.7 6.7 6.7 6.6               VDD (405.00, 517.86)
Metal4       6.8 6.8 6.7 6.4 6.2 6.2 6.1 6.1 6.1 6.1               VSS (188.43, 663.07)
Metal5       4.9 3.9 3.9 3.7 3.7 3.7 3.5 3.3 3.2 3.2               VDD (117.86, 762.48)
TopVia1      2.3 2.2 2.0 2.0 1.9 1.9 1.9 1.9 1.9 1.9               VDD (405.00, 517.86)
TopMetal1    5.7 5.7 5.7 5.7 5.7 5.6 5.6 5.6 5.6 5.6               VDD (525.00, 1580.00)
===========  ====================================================  =======================

Via1 to Via4 are listed once, since every stack of the partition carries
the same current through its four levels. The worst VSS item is a Metal1
finger at 51.2%.

Four items are over the 70% bound, all segments of the 0.44 um VDD rail at
y = 517.86 um between x = 420 and 427 um. The worst carries 0.158 mA
against a limit of 0.220 mA (71.9%), where 0.154 mA is allowed. The rail
runs just east of the SRAM column, 22 um north of SRAM 1
(``g_sram[1]``), in the band where that SRAM's four clock buffers
(``sram_clock_buffer_4`` to ``_7``) and several buffers of the clock tree
stand. The via stack that feeds it from the
strap at x = 405 um is the worst via of the partition. W7 cured the
supply finger of W5, whose one buffer drove all four clock pins of an SRAM
at 79.0%: the worst finger is now at 60.0%, north of SRAM 0. The load has
moved onto the rail instead, so ``make current_density`` still fails on
the partition. A via stack nearer the column's east edge, or the buffers
spread over more rows, would relieve the rail.

The ten worst items of each layer of the top (W7) are listed below.

===========  ====================================================  =======================
Layer        Ten worst, percent                                    Worst, net and place
===========  ====================================================  =======================
Metal1       45.1 45.0 44.6 43.0 41.8 41.0 38.6 38.3 37.8 37.2     VDD (316.60, 1749.78)
Via1 to 3    12.3 12.2 12.2 12.0 8.6 8.5 8.4 8.3 7.5 7.2           VDD (7.04, 11.34)
Metal4       16.3 16.2 15.2 15.0 15.0 14.9 14.8 14.8 14.6 14.6     VDD (2355.68, 1736.88)
Via4         18.5 18.3 17.2 17.1 17.1 16.8 16.6 16.6 15.9 15.9     VDD (2355.68, 1738.74)
Metal5       35.5 33.5 33.1 32.2 31.6 31.5 29.4 29.3 28.3 28.1     VDD (2402.02, 1738.74)
TopVia1      18.9 14.3 13.0 12.3 11.6 10.5 10.2 10.1 10.1 9.7      VDD (1315.00, 1617.78)
TopMetal1    21.1 20.2 20.1 19.6 19.3 19.1 19.0 18.6 18.5 18.3     VDD (2354.60, 1746.70)
TopVia2      7.9 7.6 7.4 7.2 7.1 7.0 6.9 6.7 6.2 6.1               VDD (2354.60, 1761.52)
TopMetal2    28.1 27.9 27.5 27.1 27.1 27.1 26.8 23.8 23.8 23.8     VDD (1821.52, 1764.95)
===========  ====================================================  =======================

Every item of the top is under 70%, the worst being 0.26 um Metal1 supply
fingers of cells under the north buses. The worst VSS item of the top is
a Metal1 finger at 37.2%, so ``make current_density`` passes on the top.

6. Grid design
==============

6.1 Partition
-------------

The partition's grid is built by ``flow/dc_aperture/pdn.tcl``. Its layers
in W7 are listed below.

==========  =====  ========  ================  ==========================================
Layer       Dir.   Width     Pitch, each net   Extent
==========  =====  ========  ================  ==========================================
Metal1      H      0.44 um   7.56 um           every cell row, rails alternating
Metal5      H      3.0 um    15 um             over the SRAM column only (45 VSS, 42 VDD)
TopMetal1   V      10 um     40 um             full height, 16 VDD from x = 5 um and
                                               16 VSS from x = 25 um (strap centres)
==========  =====  ========  ================  ==========================================

The straps of each net cover 160 um, 24.8% of the partition's 646.08 um
width. The SRAM column stands against the west edge, so the straps from
x = 5 um to 405 um pass over it and join it through Metal5. The via arrays
are listed below.

====================  ================  ===================================
Joint                 Array             Count (VDD, VSS)
====================  ================  ===================================
Metal1 to TopMetal1   1 x 4 cuts on     2,249, 2,360 stacks
                      each of Via1 to
                      Via4 and TopVia1
SRAM pins to Metal5   6 x 9 and 6 x 6   1,008, 1,080
                      Via4
Metal5 to TopMetal1   3 x 11 TopVia1    462, 450
====================  ================  ===================================

The supply pins are the north 5 um of each strap, so the partition's own
analysis feeds it where the top joins it. At 1.25 times the power each VDD
strap carries 3.75 to 4.29 mA and each VSS strap 3.84 to 4.15 mA at its
pin in W7, 64.4 mA (VDD) and 64.5 mA (VSS) in all.

6.2 Top
-------

The top's grid is built by ``flow/maar_dc/pdn.tcl``. The supply enters at
the ten taps on the northmost of two TopMetal2 bus pairs. TopMetal1 straps
carry it south through the strip, one over each partition strap, and the
Metal4 and Metal5 mesh ties the strip's rails to them. TopMetal2 below the
buses carries no supply and is left to the long signal lines. The layers
in W7 are listed below.

==========  =====  ========  ================  ==========================================
Layer       Dir.   Width     Pitch, each net   Extent
==========  =====  ========  ================  ==========================================
Metal1      H      0.44 um   7.56 um           rows of the strip, the port band and
                                               the margins
Metal4      V      0.6 um    10.08 um          strip and margins, stubs in the band
Metal5      H      1.6 um    60.48 um          strip and margins, none over channels
Metal5      H      2.0 um    one pair          along the port band
TopMetal1   V      10 um     40 um             strip, one above each partition strap,
                                               with a joint over each partition pin
TopMetal1   V      6.0 um    one pair          east of each partition's last strap,
                                               over the channels and the east margin
TopMetal1   V      7.0 um    one pair          west margin, full height, and one
                                               VDD strap in the east margin
TopMetal2   H      16 um     40 um             two buses of each net at the north
                                               edge, the north VDD bus cut around
                                               each VSS tap
TopMetal2   H      2.0 um    one pair          along the port band
==========  =====  ========  ================  ==========================================

The buses lie at y = 1,761.52 um (VDD, with the taps), 1,741.52 um (VSS),
1,721.52 um (VDD) and 1,701.52 um (VSS). The via arrays are listed below.

====================  ================  ===================================
Joint                 Array             Count (VDD, VSS)
====================  ================  ===================================
Metal1 to Metal4      single cuts       7,475, 7,761 stacks
Metal4 to Metal5      4 x 1, 5 x 1      1,105, 1,118
Metal5 to TopMetal1   1 x 11 (also      330, 329
                      1 x 5 to 1 x 7)
TopMetal1 to          8 x 5 (also       132, 137
TopMetal2, buses      8 x 3)
TopMetal1 to          1 x 5 (also       70, 69
TopMetal2, band       1 x 3)
====================  ================  ===================================

6.3 Taps
--------

Each tap is a 30 x 16 um TopMetal2 pin whose north edge lies 2 um inside
the die. The taps stand at the middles of five equal fifths of the die's
width, each VDD tap 30 um west and each VSS tap 30 um east of the middle.
The VSS tap stands on a cut in the north VDD bus and reaches down to the
VSS bus below. ``make tap_sources`` finds the feed points of the top's
configuration at the taps' centres in W7. The taps and their currents are
listed below. ``make grid_drop`` takes each tap's current as the sum of the
segment currents that cross the feed box, which can count a returning
current twice, so these figures are upper bounds. Their sums are
232.11 mA (VDD) and 232.74 mA (VSS) against the 225.20 mA that the block
draws at 1 times the power.

=====  =========================  ===========  ===============
Net    Centre (um)                At 1 x       At 1.25 x
=====  =========================  ===========  ===============
VDD    (235.730, 1761.520)        40.9 mA      51.2 mA
VDD    (767.185, 1761.520)        48.4 mA      60.5 mA
VDD    (1298.640, 1761.520)       39.2 mA      49.0 mA
VDD    (1830.095, 1761.520)       47.9 mA      59.9 mA
VDD    (2361.550, 1761.520)       55.6 mA      69.6 mA
VSS    (295.730, 1761.520)        48.0 mA      60.0 mA
VSS    (827.185, 1761.520)        47.7 mA      59.6 mA
VSS    (1358.640, 1761.520)       47.8 mA      59.7 mA
VSS    (1890.095, 1761.520)       43.8 mA      54.7 mA
VSS    (2421.550, 1761.520)       45.6 mA      57.0 mA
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
from the taps along two bus pairs and then about 170 um down its TopMetal1
straps to the partitions' pins. W7 uses 60% of the partition's share and
49% of the top's.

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
                            the probe's window counts disagree with the
                            sign-off activity, or if a run took power
                            outside the window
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
Liberty in place of the 125 C one, a partition abstract of another outline,
a window from 0 ns, a folder without a run, and a partition run whose
power spans the whole workload run instead of the window.

8. What was run
===============

Every figure above comes from ``make grid`` and ``make drop_maps`` on both
levels of W7, all of whose parts ran. ``make grid`` fails on W7 only in the
partition's ``make current_density``, on the Metal1 rail of section 5.3,
as shown below.

::

    over: Metal1: 4 items over, the worst VDD 0.158 mA at (424.53, 517.86), 72% of 0.220 mA
    FAIL grid: current_density-dc_aperture

Not run are a drop analysis at the slow or fast corner, a dynamic drop
analysis, and an electromigration check of signal wires. The current
limits at 125 C rest on the activation energy and current exponent of
section 5.1, which the kit does not give.
