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

The figures come from the release run W12, ``make signoff`` on a clean
checkout of commit 2ce29a0, whose sign-off runs of both levels take power
over the workload's locked window (section 2), and from the project's
scripts in ``tests/power``, which read those runs (section 7). In W12 each
SRAM clock pin of the partition has a buffer of its own, a pair of Metal5
ties crosses the partition above each SRAM (section 6.1), and the top is
fed at the taps of its 2662.08 x 1774.72 um die (section 6.3). The results
are summarized below.

==========================================  ===========  ==========  ==========
Item                                        Limit        VDD         VSS
==========================================  ===========  ==========  ==========
Partition drop at 1.25 x power              1.25%        0.728%      0.668%
Top drop at 1.25 x power, fed at the taps   0.75%        0.381%      0.298%
Sum of both levels' worst drops             2.0%         1.109%      0.966%
Current density, partition, worst           70%          60.0%       39.5%
Current density, top, worst                 70%          38.5%       37.0%
==========================================  ===========  ==========  ==========

Current density is given as a share of the DC limit at 125 C. Every item
of both levels is under the bound in W12, including the partition's
Metal1 rail that failed W7 at 71.9% (section 5.3).

Release 1.3 adds about 130 cells at the partition and 90 at the top by its
ECO, which leaves the grid as it was. Its release run W15 (``make signoff``
on a clean checkout of commit ae7a644) repeated the analysis on the ECO's
layouts, as listed below. The sections that follow give W12's figures,
which W15 matches within 0.1 mW of power and 0.001 points of drop.

==========================================  ===========  ==========  ==========
Item, release run W15                       Limit        VDD         VSS
==========================================  ===========  ==========  ==========
Partition drop at 1.25 x power              1.25%        0.728%      0.668%
Top drop at 1.25 x power, fed at the taps   0.75%        0.381%      0.298%
Sum of both levels' worst drops             2.0%         1.110%      0.966%
Current density, partition, worst           70%          60.0%       39.6%
Current density, top, worst                 70%          38.5%       37.0%
==========================================  ===========  ==========  ==========

Release 1.4 changed both outlines, the partition's output drivers and the
top's power sources, so its release run W16 (``make signoff`` on a clean
checkout of commit ef95475) analysed the grid again, as listed below. The
taps moved with the die to y = 1798.00 um, and ``make tap_sources`` finds
them in the routed layout. The drop maps of section 4 are W16's.

==========================================  ===========  ==========  ==========
Item, release run W16                       Limit        VDD         VSS
==========================================  ===========  ==========  ==========
Partition drop at 1.25 x power              1.25%        0.666%      0.702%
Top drop at 1.25 x power, fed at the taps   0.75%        0.425%      0.268%
Sum of both levels' worst drops             2.0%         1.090%      0.970%
Current density, partition, worst           70%          59.4%       62.1%
Current density, top, worst                 70%          58.2%       38.2%
==========================================  ===========  ==========  ==========

Release 1.6 lays both levels out anew on the same outlines and taps. Its
first release run W25 (commit 3bdeb06) read a current density of 74.3% on
three Metal1 VDD rail segments of the partition's top row (x 405 to 418
um, 0.163 mA against 0.220 mA), where the port buffers stand under the
north pins, against the bound of 70%. The rails of the partition's four
north rows now have stacks twice as often (section 6.1). Release 1.9 lays
both levels out anew on the same die, grid and taps, with the partition
at 660.48 x 1614.06 um (release run W34, ``make signoff`` on a clean
checkout of commit 0fd2e33). Release 1.10 keeps those layouts and sets
the top's TopMetal2 buses 5.0 um apart (section 6.2), and its release
run W35 (commit da2b0ff) gives the figures below beside W34's.

==========================================  ===========  =================  =================
Item, 1.25 x power                          Limit        W34, VDD / VSS     W35, VDD / VSS
==========================================  ===========  =================  =================
Partition drop                              1.25%        0.705% / 0.732%    0.705% / 0.732%
Top drop, fed at the taps                   0.75%        0.444% / 0.332%    0.449% / 0.351%
Sum of both levels' worst drops             2.0%         1.149% / 1.064%    1.154% / 1.083%
Sum along each partition's path, worst      2.0%         1.102% / 0.973%    1.111% / 0.991%
Current density, partition, worst           70%          39.4% / 59.6%      39.4% / 59.6%
Current density, top, worst                 70%          61.0% / 36.0%      66.1% / 36.8%
==========================================  ===========  =================  =================

Release 1.11 lays both levels out anew with the partition one site
narrower, so the die is 0.96 um narrower and 0.64 um lower and the taps
move with it; its release run W38 (commit be96784) gives the figures
below beside W35's.

==========================================  ===========  =================  =================
Item, 1.25 x power                          Limit        W35, VDD / VSS     W38, VDD / VSS
==========================================  ===========  =================  =================
Partition drop                              1.25%        0.705% / 0.732%    0.684% / 0.715%
Top drop, fed at the taps                   0.75%        0.449% / 0.351%    0.433% / 0.334%
Sum of both levels' worst drops             2.0%         1.154% / 1.083%    1.117% / 1.049%
Sum along each partition's path, worst      2.0%         1.111% / 0.991%    1.072% / 0.971%
Current density, partition, worst           70%          39.4% / 59.6%      41.1% / 65.3%
Current density, top, worst                 70%          66.1% / 36.8%      61.7% / 25.7%
==========================================  ===========  =================  =================

W16 draws 63.3 mW in a partition and 275.2 mW in the block over the
workload window, W34 and W35 64.1 mW and 278.5 mW, and W38 63.7 mW and
277.0 mW. The top's worst current density in W35 lies on the Metal1 VDD
rail at (2,466.44, 1,780.38) um east of the fifth VDD tap, under the
trimmed VSS bus, as W34's did, and in W38 on a Metal5 VDD strap at
(1,343.14, 1,799.22) um just east of the third VDD tap. The partition's worst current density lies in the Metal1
rail of the top row beside a TopMetal1 strap, where the output drivers
sized for the top's loads (87 sg13g2_buf_8 and 29 buf_16) draw their
current. From release 1.4 the current density script lists the segments
inside standard cells' own pin metal apart and does not hold them against
the bound, because the solver loads each cell's whole current at one node
of its supply pin. Its worst such reading in W16 is 105% of the limit at
125 C (150% of the bound) on one 0.26 um finger of the buf_8 that drives
``wsmp_data[20]``, whose pins have six such fingers each, and 59% at the
top. The rail beside it reads 62.1%. With Metal1's limit replaced by
0.8 mA/um the script fails on that rail (78%).

A second reading in ``make current_density`` judges the cells' own
currents. Each standard cell's power in the sign-off run's power report,
at 1.25 times, is taken as a current at the supply voltage and shared over
the Metal1 fingers of its VDD and VSS pins in the cell LEF in proportion to
their width, because the current enters through every finger in parallel.
A finger is the pin metal that crosses a line 0.10 um inside the rail, so
every finger of one cell reads the same share of its limit, which is held
against the same 70% bound. The reading fails on a finger over the bound
that ``tests/power/finger_open.txt`` does not list with its cause for the
next base revision, and on a listed row whose finger is under the bound.
The list holds no row.

Run CD2 repeated the analysis on commit 73f4443, which holds release 1.4's
layouts. It consists of a whole sign-off run of the partition, which
passed, the top's power and ir checks, and ``make current_density`` on
both levels. It reproduces W16's figures (63.3 and 275.2 mW, first
readings 62.1% and 58.2%, pin metal 105% and 59%). The segments listed
apart carry rail current, not the cells' own. The 105% segment is a VSS
finger of ``output4673`` at (627.99, 1610.53) with 0.1366 mA, as much as
the rail piece that it rejoins and 7.9 times the buffer's own 0.0174 mA,
because the solver's only path along the rail between x = 627.61 and
628.11 um runs through two nodes in the pin's fingers. The same current is
held against the rail's 0.44 um width beside it, at 62.1%. The top's 59%
lies on a finger of an a22oi_1 (``_39283_``) that draws only 98 pW of
leakage.

The two readings of CD2 are compared below, in percent of the limit at
125 C.

==========================================  =============  ==============
Item, run CD2                               First reading  Second reading
==========================================  =============  ==============
Partition, worst in cells' pin metal        105%           5.9%
``output4673`` (``wsmp_data[20]``), worst   105%           2.2%
Top, worst in cells' pin metal              59%            9.5%
Fingers over 70%                            1, not judged  0
==========================================  =============  ==============

The partition's worst finger is a VSS finger of the clock buffer
``clkbuf_3_3_0_clk`` (buf_8) at (551.12, 408.56), 0.0076 of 0.1299 mA, and
the top's a VSS finger of the buf_1 ``rebuffer2240`` at (1384.25,
1663.52), 0.0118 of 0.1249 mA. Even with its whole current through its
narrowest finger no cell reaches the bound. The highest are buf_16 clock
buffers, at 40.9% in the partition and 60.9% at the top, so the cells' pin
metal is under the bound however the current divides among the fingers.
With Metal1's limit replaced by 0.1 mA/um the second reading fails at the
top on 20 fingers (``clkbuf_3_0__f_clk``, 80.0%), and with 0.08 mA/um in
the partition on 4 (73.2%).

2. Peak workload
================

2.1 Run and window
------------------

The peak workload is the testbench's run ``+test=workload``, phase
``workload``. All four apertures receive random PAM4 near the ADC's full
scale, at zero frequency offset, with skews of 0, 57, 124 and 195 words,
and the framer takes a beat in every cycle. The bench prints the window in
which the loops are locked and every beat is checked (``locked_from_ns``,
``locked_to_ns``). In W12 that window runs from 35,791 to 132,425 ns,
12,563 cycles of 7.692 ns. The run then goes on with the ``aperture_zero``
phase (register accesses, ring and core resets, a selector sweep and MBIST)
and the ``equal_fill`` phase, in which all four apertures fill in the same
cycle, to its end.

2.2 Activity in the window
--------------------------

``make workload_activity`` runs the workload with a probe bound into every
SRAM macro and every partition, counts over that window and over the whole
run, and checks that every SRAM reads and writes in each cycle of the
window and that every aperture is usable and joined in each. The window's
counts decide, since the whole run's length (135,326 cycles in W12) follows
the testbench's later phases. The probe runs the RTL, whose SRAM enables
equal the final netlist's cycle for cycle. A port is counted as active in a
cycle where its memory enable and its write or read enable are high, on the
BIST pins while BIST is selected.

The enable activity of the twelve SRAMs is listed below.

=====================  ============  ===========  ==========  =========
SRAM                   Window write  Window read  Run write   Run read
=====================  ============  ===========  ==========  =========
u_ap0, g_sram[0..2]    100.00%       100.00%      96.21%      92.55%
u_ap1, g_sram[0..2]    100.00%       100.00%      96.21%      94.20%
u_ap2, g_sram[0..2]    100.00%       100.00%      96.21%      94.22%
u_ap3, g_sram[0..2]    100.00%       100.00%      96.21%      94.23%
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
(``[power]`` ``from_ns`` and ``to_ns``), and both runs of W12 report
``workload_ns`` = 96,634 ns, counted from 35,791 to 132,425 ns. Over it the
functional enables of ``u_ap0``'s SRAMs (``A_MEN``, ``B_MEN``) are high in
100.00% of the cycles, and the probe's own window counts agree.
``make workload_activity`` passes on W12.

3. Power
========

3.1 Power of each level
-----------------------

Power is taken at the typical corner (typ_1p20V_25C, 1.2 V, 25 C), the
sign-off command's default, with extracted parasitics and the SDC's loads.
The top's run counts each partition at the partition run's power. The
figures of W12 are listed below.

===========================  ============  ============  ==============
Item                         Partition     Top's cells   Block
===========================  ============  ============  ==============
Total                        61.27 mW      22.65 mW      267.74 mW
Internal                     48.63 mW      13.93 mW
Switching                    12.64 mW      8.71 mW
Leakage at 25 C              0.006 mW      0.004 mW      0.029 mW
Clock network                5.59 mW       2.91 mW
SRAMs (3 x 5.75 mW)          17.24 mW                    68.97 mW
Partitions (4 x 61.27 mW)                                245.09 mW
Supply current at 1.2 V      51.06 mA                    223.12 mA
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
Leakage at 125 C                           0.028 mW      0.133 mW
Power at 1.32 V with leakage at 125 C      74.16 mW      324.06 mW
1.25 times the sign-off power              76.59 mW      334.67 mW
=========================================  ============  ============

Leakage at 125 C is under 0.1% of the power, so 1.25 times the typical
power bounds the block at the highest supply and temperature. Left out are
glitch power, since the activity comes from a simulation without delays,
and leakage at the fast process and 125 C, which the kit does not
characterize. Both must fit in the remaining margin of about 4% of the
power (2.43 mW in the partition, 10.61 mW in the block).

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

The worst drop of each level in W12 is listed below. The sign-off
command's drop check reports the same points at 1 times the power.

==========  ====  ========  ==========  ========  ========================================
Level       Net   At 1 x    At 1.25 x   Limit     Worst point (um)
==========  ====  ========  ==========  ========  ========================================
Partition   VDD   0.583%    0.728%      1.25%     ``rebuffer649`` (640.29, 11.17)
Partition   VSS   0.535%    0.668%      1.25%     ``adc_data_q[39]`` (637.74, 14.79)
Top         VDD   0.305%    0.381%      0.75%     ``_23339_`` (1595.08, 1765.66)
Top         VSS   0.238%    0.298%      0.75%     ``clkbuf_0_clk`` (6.00, 14.73)
==========  ====  ========  ==========  ========  ========================================

The limit at 1.25 times is 1.25 times each level's share (section 6.4).
Both worst points of the partition lie in the ADC input register row at
the south edge, about 1,570 um from the pins, at the far end of the
straps. On VDD the buffer ties with two more buffers and two ADC
registers of the same row at 0.728%, and on VSS the register ties with
``adc_ovr_q[3]`` at 0.668%. The top's worst VDD point is a logic cell in
the rows under the north buses, about midway between the VDD taps at
x = 1,301.04 and 1,833.46 um, and four cells beside it show the same
0.381%. The top's worst VSS point is the clock root buffer beside the
``clk`` pin at the south-west corner, about 1,750 um south of the taps at
the far end of the west margin's full-height straps. The next buffer of
the tree on the same straps (y = 945.39 um) shows 0.290%, and no point in
the strip exceeds 0.238%.

The sum of the levels at 1.25 times the power is listed below.

====  ===============  =========  ========  ======  ==============================
Net   Partition worst  Top worst  Sum       Limit   Along a partition's path
====  ===============  =========  ========  ======  ==============================
VDD   0.728%           0.381%     1.109%    2.0%    1.023% (u_ap0) to 1.080% (u_ap3)
VSS   0.668%           0.298%     0.966%    2.0%    0.882% (u_ap2) to 0.894% (u_ap0)
====  ===============  =========  ========  ======  ==============================

Along a path, the top's drop at a partition's pins is 0.294% (``u_ap0``) to
0.352% (``u_ap3``) on VDD and 0.214% (``u_ap2``) to 0.226% (``u_ap0``) on
VSS, at 1.25 times the power.

4.3 Drop maps
-------------

``make drop_maps`` draws the drop of each level at 1.25 times the power
with ``tests/power/drop_map.py``, the worst point of each square of about
13 um (partition) or 22 um (top), with the feed boxes outlined in red and
the worst point marked. Grey areas hold no cell (the SRAMs, and in the top
the partitions, which show the top's drop at their pins). It needs both
levels' runs and is not part of ``make signoff``. The maps below were
redrawn from the runs of W16 (release 1.4) by ``make
drop_maps``, which reports a worst drop
of 0.728% for the partition and 0.381% for the top at 1.25 times the
power.

.. figure:: images/dc_aperture_drop.png
   :alt: Static drop of the partition at 1.25 times the power, W16

   Static drop of ``dc_aperture`` at 1.25 times the power (W16).

.. figure:: images/maar_dc_drop.png
   :alt: Static drop of the top at 1.25 times the power, W16

   Static drop of ``maar_dc`` at 1.25 times the power, with each
   partition's drop at its pins (W16).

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
single cut (6 Via4 segments of the partition, and 23 Via4 and 9 TopVia1
segments of the top in W12). Holding every via
segment against one cut would overstate the arrays under the top's taps,
so the sharing rule decides those figures.
Segments inside standard cells' own pin metal are listed apart, and the
second reading of section 1 judges the cells' fingers.

5.3 Results
-----------

The ten worst items of each layer of the partition (W12) are listed below,
in percent of the limit at 125 C, at 1.25 times the power.

===========  ====================================================  =======================
Layer        Ten worst, percent                                    Worst, net and place
===========  ====================================================  =======================
Metal1       60.0 60.0 55.5 51.2 51.2 48.2 48.0 45.9 45.8 44.6     VDD (429.99, 252.93)
Via1 to 4    7.9 7.4 7.3 6.8 6.8 6.8 6.7 6.7 6.6 6.6               VDD (445.00, 11.34)
Metal4       7.2 7.2 7.0 6.9 6.7 6.7 6.7 6.6 6.6 6.5               VDD (132.12, 637.87)
Metal5       19.3 17.2 13.9 12.4 11.5 10.3 9.2 9.0 8.6 8.5         VDD (426.05, 230.58)
TopVia1      10.6 9.0 4.5 3.8 3.7 3.7 3.0 2.3 2.2 2.1              VDD (445.00, 230.58)
TopMetal1    6.3 6.2 6.2 6.1 6.1 6.1 6.1 6.0 6.0 6.0               VDD (605.00, 1578.16)
===========  ====================================================  =======================

Via1 to Via4 are listed once, since every stack of the partition carries
the same current through its four levels. The worst VSS item is a 0.26 um
Metal1 finger at (266.76, 1020.35), at 39.5%.

No item is over the 70% bound. The worst is a 0.26 um Metal1 supply finger
at (429.99, 252.93), just above the VDD tie over SRAM 0, 0.0779 mA against
a limit of 0.130 mA (60.0%). The 0.44 um VDD rail at y = 517.86 um, which
failed W7 at 71.9%, carries at most 0.1125 mA (51.2%), because the Metal5
ties carry the difference between the straps over the SRAM column and
those in the logic. The VDD tie above SRAM 0, just east of the column
(x = 426 um), is the partition's most loaded Metal5 at 19.3%, and the
stack where it meets the first strap in the logic (x = 445 um) its most
loaded TopVia1 at 10.6%.

The partition before and after the ties is compared below, both at 1.25
times the power.

=======================================  ========  ========
Item                                     W7        W12
=======================================  ========  ========
Metal1, VDD, worst                       71.9%     60.0%
Metal1 VDD rail at y = 517.86 um         71.9%     51.2%
Metal1, VSS, worst                       51.2%     39.5%
Metal5, worst                            4.9%      19.3%
TopVia1, worst                           2.3%      10.6%
Items over 70%                           4         0
Drop at 1 x, VDD / VSS                   0.602%,   0.583%,
                                         0.539%    0.535%
=======================================  ========  ========

The ten worst items of each layer of the top (W12) are listed below.

===========  ====================================================  =======================
Layer        Ten worst, percent                                    Worst, net and place
===========  ====================================================  =======================
Metal1       38.5 37.0 34.9 34.1 33.9 33.7 33.0 32.6 31.8 31.0     VDD (2426.98, 1757.37)
Via1 to 3    11.3 11.2 11.2 11.1 10.7 10.5 10.5 10.4 8.0 7.7       VDD (7.04, 11.34)
Metal4       16.2 15.3 15.2 14.7 14.6 14.5 14.4 14.3 14.2 14.1     VDD (2355.68, 1736.88)
Via4         18.6 18.2 17.5 17.2 17.1 17.1 17.0 16.6 16.3 16.3     VDD (1821.44, 1738.74)
Metal5       36.7 35.9 35.6 35.6 34.3 33.6 30.5 30.5 29.3 29.2     VDD (1322.48, 1617.78)
TopVia1      19.9 15.2 14.1 12.2 11.9 11.5 10.2 10.1 9.7 9.3       VDD (1317.08, 1617.78)
TopMetal1    21.6 20.6 20.3 20.0 19.4 19.1 18.9 18.9 18.0 17.5     VDD (2357.48, 1748.30)
TopVia2      8.1 7.6 7.5 7.3 7.1 6.6 6.5 6.5 6.1 6.0               VDD (2357.48, 1764.72)
TopMetal2    34.0 32.6 29.6 28.5 28.2 27.4 27.4 27.4 27.1 26.9     VDD (1829.25, 1764.72)
===========  ====================================================  =======================

Every item of the top is under 70%. The worst is a 0.26 um Metal1 supply
finger of a cell under the north buses at (2426.98, 1757.37), 0.0500 mA
against a limit of 0.130 mA (38.5%), and the worst VSS item is a 0.24 um
finger of the same kind at (136.81, 1761.23), at 37.0%. The busiest wires
of the grid itself are the Metal5 mesh where it meets the 6 um TopMetal1
strap east of the last strap of ``u_ap1`` (36.7%) and the north VDD bus
at the fourth VDD tap (TopMetal2, 34.0%). ``make current_density`` passes
on the top.

6. Grid design
==============

6.1 Partition
-------------

The partition's grid is built by ``flow/dc_aperture/pdn.tcl``. Its layers
in W12 are listed below.

==========  =====  ========  ================  ==========================================
Layer       Dir.   Width     Pitch, each net   Extent
==========  =====  ========  ================  ==========================================
Metal1      H      0.44 um   7.56 um           every cell row, rails alternating
Metal5      H      3.0 um    15 um             over the SRAM column only (45 VSS, 42 VDD)
Metal5      H      3.0 um    one pair          ties across the full width in the halo
                             above each SRAM   above each SRAM (3 VDD, 3 VSS)
TopMetal1   V      10 um     40 um             full height, 16 VDD from x = 5 um and
                                               16 VSS from x = 25 um (strap centres)
==========  =====  ========  ================  ==========================================

The straps of each net cover 160 um, 24.7% of the partition's 646.56 um
width. The SRAM column stands against the west edge, so the straps from
x = 5 um to 405 um pass over it and join it through Metal5.

The ties lie at y = 230.58, 502.74 and 782.46 um (VDD) and one row higher
at 234.36, 506.52 and 786.24 um (VSS), 7.0 to 10.8 um above the SRAMs'
north edges. Each lies on a cell rail of its own net. It joins the straps
over the SRAM column through arrays like those of the mesh, and the straps
in the logic through the rail stacks that already stand there. The straps
over the column carry the SRAMs' current as well and sag further than
their neighbours, and without the ties the difference flowed along the
few Metal1 rails that cross from the column into the logic above each SRAM
(section 5.3). The via arrays are listed below.

====================  ================  ===================================
Joint                 Array             Count (VDD, VSS)
====================  ================  ===================================
Metal1 to TopMetal1   1 x 4 cuts on     2,248, 2,344 stacks
                      each of Via1 to
                      Via4 and TopVia1
SRAM pins to Metal5   6 x 9 and 6 x 6   1,008, 1,080
                      Via4
Metal5 to TopMetal1   3 x 11 TopVia1    495, 480 (462, 450 on the mesh,
                                        33, 30 on the ties)
====================  ================  ===================================

The rails of the four north rows (VSS at y = 1602.72 and 1610.28 um, VDD
at 1606.50 and 1614.06 um) have more stacks. The port buffers stand in
those rows under the north pins, and a rail stack, about 20 ohm from
Metal1 to Metal5 through its cuts, weighs more than the 40 um of rail
between two stacks of a net (about 12 ohm), so the current of a crowded
stretch runs along the rail to several stacks. Each of those rails has a
further stack from Metal1 to Metal5 under every strap of the other net,
32 VDD and 34 VSS stacks in all, and a Metal5 tie 1 um wide along the
whole rail that joins them to the rail's own stacks. The top row's VDD
rail read 74.3% of its limit in W25 without them, and the same shapes
added to W25's layout 52.8% (run CD1, ``runs/release16.rst``, section 7).

The supply pins are the north 5 um of each strap, so the partition's own
analysis feeds it where the top joins it. At 1.25 times the power each VDD
strap carries 3.44 to 4.74 mA and each VSS strap 3.59 to 4.32 mA at its
pin in W12, 63.8 mA (VDD) and 63.6 mA (VSS) in all.

6.2 Top
-------

The top's grid is built by ``flow/maar_dc/pdn.tcl``. The supply enters at
the ten taps on the northmost of two TopMetal2 bus pairs. TopMetal1 straps
carry it south through the strip, one over each partition strap, and the
Metal4 and Metal5 mesh ties the strip's rails to them. TopMetal2 below the
buses carries no supply and is left to the long signal lines. The layers
in W12 are listed below.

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

The buses lie at y = 1,764.72 um (VDD, with the taps), 1,744.72 um (VSS),
1,724.72 um (VDD) and 1,704.72 um (VSS) in W12. The via arrays of the
routed DEF are listed below.

====================  ================  ===================================
Joint                 Array             Count (VDD, VSS)
====================  ================  ===================================
Metal1 to Metal4      single cuts       8,018, 7,752 stacks
Metal4 to Metal5      4 x 1, 5 x 1      1,111, 1,113
Metal5 to TopMetal1   1 x 11 (also      330, 329
                      1 x 5 to 1 x 7)
TopMetal1 to          8 x 5 (also       132, 137
TopMetal2, buses      8 x 3)
TopMetal1 to          1 x 5 (also       70, 69
TopMetal2, band       1 x 3 and 1 x 1)
====================  ================  ===================================

The grid still draws the buses so, 16 um wide and 4 um apart, and
placement, the tree and routing take them so. Since release 1.10 the
top's final ECO step (``flow/maar_dc/bus_spacing.tcl``) sets them 5.0 um
apart, the kit's spacing beside TopMetal2 lines wider than 5 um (rule
TM2.bR): each bus below the northmost gives up 1 um at its north edge,
and the TopVia2 arrays on it lose their northmost row of cuts. In W35 the
buses lie at y = 1,730 to 1,745 um (VSS), 1,750 to 1,765 um (VDD),
1,770 to 1,785 um (VSS) and 1,790 to 1,806 um (VDD, with the taps), and
207 arrays on the three lower buses have 7 x 5 or 7 x 3 cuts. In W38
(release 1.11) the die is 0.64 um lower and every bus lies 0.64 um lower
with it, the northmost at y = 1,789.36 to 1,805.36 um.

6.3 Taps
--------

Each tap is a 30 x 16 um TopMetal2 pin whose north edge lies 2 um inside
the die. The taps stand at the middles of five equal fifths of the die's
width, each VDD tap 30 um west and each VSS tap 30 um east of the middle.
The VSS tap stands on a cut in the north VDD bus and reaches down to the
VSS bus below. ``make tap_sources`` finds the feed points of the top's
configuration at the taps' centres in W12. The analysis draws each VSS
feed box 30 um high, from the tap down to the VSS bus, so ``make
grid_drop`` gives its centre at y = 1,757.72 um. The taps and their
currents are listed below. ``make grid_drop`` takes each tap's current as
the sum of the segment currents that cross the feed box, which can count a
returning current twice, so these figures are upper bounds. Their sums are
234.87 mA (VDD) and 230.77 mA (VSS) against the 223.12 mA that the block
draws at 1 times the power.

=====  =========================  ===========  ===============
Net    Centre (um)                At 1 x       At 1.25 x
=====  =========================  ===========  ===============
VDD    (236.210, 1764.720)        41.6 mA      52.0 mA
VDD    (768.625, 1764.720)        52.9 mA      66.1 mA
VDD    (1301.040, 1764.720)       40.4 mA      50.6 mA
VDD    (1833.455, 1764.720)       47.0 mA      58.7 mA
VDD    (2365.870, 1764.720)       53.0 mA      66.2 mA
VSS    (296.210, 1764.720)        48.0 mA      60.0 mA
VSS    (828.625, 1764.720)        46.8 mA      58.5 mA
VSS    (1361.040, 1764.720)       46.9 mA      58.6 mA
VSS    (1893.455, 1764.720)       44.7 mA      55.9 mA
VSS    (2425.870, 1764.720)       44.4 mA      55.5 mA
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
from the taps along two bus pairs and then 110 to 170 um down its
TopMetal1 straps to the partitions' pins. W12 uses 58% of the partition's
share and 51% of the top's.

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
``make current_density``    section 5 for ``LEVEL`` and the second reading
                            of section 1, fails over 70% or where a LEF
                            differs from the one the run read, and on a
                            finger over 70% that is not listed open
``make drop_maps``          the two pictures of section 4.3
``make grid``               all but the pictures, on both levels
==========================  ==================================================

A missing file, an unread line or a missing figure fails each target. Each
script was seen to fail on a bad input: a top share of 0.4%, the typical
Liberty in place of the 125 C one, a partition abstract of another outline,
a window from 0 ns, a folder without a run, a partition run whose
power spans the whole workload run instead of the window, and a Metal1
limit of 0.1 mA/um for the cells' fingers.

8. What was run
===============

Every figure above comes from ``make grid`` and ``make tap_sources`` on
both levels of W12, which ran within ``make signoff`` and passed, and from
the closing ``make current_density`` of each level. The current-density
checks pass on both levels of W12, as the worst lines of the partition and
then of the top show below.

::

    VDD   Metal1       131736    0.0779    0.1299  0.600  (429.99, 252.93) width 0.26 um
    PASS

    VDD   Metal1       104988    0.0500    0.1299  0.385  (2426.98, 1757.37) width 0.26 um
    PASS

``make drop_maps`` is not part of ``make signoff``. It was run on W12's
runs after the sign-off and drew the maps of section 4.3. ``make signoff``
passes on W12, with the sign-off runs of both levels passing every check.

Not run are a drop analysis at the slow or fast corner, a dynamic drop
analysis, and an electromigration check of signal wires. The current
limits at 125 C rest on the activation energy and current exponent of
section 5.1, which the kit does not give.
