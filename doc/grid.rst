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
TopMetal1 straps that continue the straps of the four partitions. Each partition carries its current on
full-height TopMetal1 straps from its north edge to the cell rails and the
SRAMs. At 1.25 times the power of the peak workload, the static drop of
both levels together must stay within 2% of the supply on each rail, and
the current in every wire and via under 70% of the technology's DC limit at
125 C.

The release figures come from the whole sign-off runs W7 of both levels,
on the layouts of commit 5470e47, and from the project's scripts in
``tests/power`` on those runs (``make grid`` and ``make current_density``,
with the activity probe of commit a9d3d48). Both runs take power over the
workload's locked window (section 2). They are summarized below.

==========================================  ===========  ==========  ==========
Item                                        Limit        VDD         VSS
==========================================  ===========  ==========  ==========
Partition drop at 1.25 x power              1.25%        0.752%      0.674%
Top drop at 1.25 x power, fed at the taps   0.75%        0.368%      0.311%
Sum of both levels' worst drops             2.0%         1.121%      0.985%
Current density, partition, worst           70%          71.9%
Current density, top, worst                 70%          45.1%
Tap current at 1.25 x power                 none         49.0 to 69.6 mA  54.7 to 60.0 mA
Block power, typical corner                 none         270.2 mW
==========================================  ===========  ==========  ==========

Current density is given as a share of the DC limit at 125 C. The
partition's worst item is a Metal1 rail segment above SRAM 1, where the
four SRAM clock buffers stand together; it exceeds the bound and is open.
The sections below were written on the earlier whole runs W5 (commit
528930e), which differ from W7 in the partition's SRAM clock buffers; their
partition figures are within a few hundredths of a percent of W7's drop,
and their top figures are superseded by the table above.

2. Peak workload
================

2.1 Run and window
------------------

The peak workload is the testbench's run ``+test=workload``, phase
``workload``. All four apertures receive random PAM4 near the ADC's full
scale, at zero frequency offset, with skews of 0, 57, 124 and 195 words,
and the framer takes a beat in every cycle. The bench prints the window in
which the loops are locked and every beat is checked (``locked_from_ns``,
``locked_to_ns``). In W5 that window runs from 35,791 to 132,425 ns,
12,563 cycles of 7.692 ns. The run then goes on with the ``aperture_zero``
phase (register accesses, ring and core resets, a selector sweep and MBIST)
to its end.

2.2 Activity in the window
--------------------------

``make workload_activity`` runs the workload with a probe bound into every
SRAM macro and every partition, counts over that window and over the whole
run, and checks that every SRAM reads and writes in each cycle of the
window and that every aperture is usable and joined in each. The window's
counts decide, since the whole run's length follows the testbench's later
phases (126,278 cycles with the present testbench, against the
117,866 of W5's bench run). The probe runs
the RTL, whose SRAM enables equal the final netlist's cycle for cycle. A
port is counted as active in a cycle where its memory enable and its write
or read enable are high, on the BIST pins while BIST is selected.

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
(``[power]`` ``from_ns`` and ``to_ns``), which the partition's run W5
reports as ``workload_ns`` = 96,634 ns. Over it the functional enables
of ``u_ap0``'s SRAMs (``A_MEN``, ``B_MEN``) are high in 100.00% of the
cycles, and the probe's own window counts agree. ``make workload_activity``
passes every part that the partition's run decides, and fails at the
top's power window, since the top's run wrote no report.

3. Power
========

3.1 Power of each level
-----------------------

Power is taken at the typical corner (typ_1p20V_25C, 1.2 V, 25 C), the
sign-off command's default, with extracted parasitics and the SDC's loads.
The partition's figures of W5 are listed below.

===========================  ============
Item                         Partition
===========================  ============
Run, commit                  W5, 528930e
Total                        61.89 mW
Internal                     48.94 mW
Switching                    12.95 mW
Leakage at 25 C              0.006 mW
Clock network                5.42 mW
SRAMs (3 x 5.75 mW)          17.24 mW
Supply current at 1.2 V      51.57 mA
===========================  ============

Over the locked window the partition draws 43% more than the 43.27 mW of
W1, which took power over the whole run on the old outline. The block's power is four
times the partition's 61.89 mW (247.6 mW) plus the top's own cells, which
the top's run gives.

3.2 Corner and temperature
--------------------------

Switching and internal power scale with the square of the supply and
barely with temperature, and leakage grows with temperature. The grid is
checked at 1.25 times the typical corner's power. ``make leakage`` sums the
leakage of every instance from the kit's 125 C Liberty (slow_1p08V_125C,
the only 125 C characterization of the cells and the SRAM) and sets the
power at the top of the supply range (1.32 V, a factor of 1.21 on switching
and internal power) with that leakage against 1.25 times the sign-off
power. It reads both levels' runs and has not been run on W5. Left out are
glitch power, since the activity comes from a simulation without delays,
and leakage at the fast process and 125 C, which the kit does not
characterize.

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

The worst drop of the partition in W5 is listed below. The sign-off
command's drop check reports the same points at 1 times the power.

==========  ====  ========  ==========  ========  ========================================
Level       Net   At 1 x    At 1.25 x   Limit     Worst point (um)
==========  ====  ========  ==========  ========  ========================================
Partition   VDD   0.601%    0.751%      1.25%     ``adc_data_q[0]`` (432.88, 10.82)
Partition   VSS   0.537%    0.671%      1.25%     ``adc_data_q[37]`` (637.26, 7.89)
==========  ====  ========  ==========  ========  ========================================

The limit at 1.25 times is 1.25 times each level's share (section 6.4).
Both worst points lie in the ADC input register row at the south edge,
about 1,580 um from the pins, at the far end of the straps. The top's
worst drop, the sum of both levels and the top's drop at each partition's
pins are open (section 8).

4.3 Drop maps
-------------

The picture below shows the partition's drop at 1.25 times the power, the
worst point of each square of 13.2 um, with the feed boxes outlined in red
and the worst point marked. Grey areas hold no cell (the SRAMs). ``make
drop_maps`` draws it with ``tests/power/drop_map.py`` from W5. The top's
picture is open (section 8).

.. image:: images/dc_aperture_drop.png
   :width: 480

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
single cut (6 Via4 segments of the partition in W5). Holding every via
segment against one cut would overstate the arrays under the top's taps,
so the sharing rule decides those figures.

5.3 Results
-----------

The ten worst items of each layer of the partition (W5) are listed below,
in percent of the limit at 125 C, at 1.25 times the power.

===========  ====================================================  =======================
Layer        Ten worst, percent                                    Worst, net and place
===========  ====================================================  =======================
Metal1       79.0 68.2 65.6 64.7 64.0 50.3 49.1 49.1 46.7 46.7     VDD (423.14, 517.50)
Via1 to 4    8.2 6.8 6.7 6.6 6.6 6.6 6.5 6.4 6.4 6.3               VDD (445.00, 532.98)
Metal4       6.8 6.8 6.7 6.4 6.2 6.2 6.1 6.1 6.1 6.1               VSS (188.43, 663.07)
Metal5       4.9 3.9 3.9 3.7 3.6 3.6 3.5 3.3 3.2 3.2               VDD (117.86, 762.48)
TopVia1      2.4 1.9 1.9 1.9 1.9 1.9 1.9 1.8 1.8 1.8               VDD (445.00, 532.98)
TopMetal1    5.7 5.7 5.7 5.7 5.7 5.6 5.6 5.6 5.6 5.6               VDD (525.00, 1580.00)
===========  ====================================================  =======================

Via1 to Via4 are listed once, since every stack of the partition carries
the same current through its four levels. The worst VSS item is a Metal1
rail segment at 39.6%.

The worst Metal1 item, 0.103 mA against a bound of 0.130 mA, is over the
70% bound. It lies just east of the SRAM column in the logic band between
the second and third SRAM, where the analysis carries the current of the
VDD rail at y = 517.86 um down into the 0.26 um supply finger of the
SRAM clock buffer (``sram_clock_buffer_1``) and its neighbouring hold
buffers. The same current on the 0.44 um rail itself is at 46.7%. The
next four items are the same kind of segment at that band and at the band
between the first and second SRAM (y = 245.9 um). In W1, on the old
outline and with power over the whole run, the worst such finger stood at
41.7%. The higher current over the window and the denser logic at 63% put
it over the bound, so ``make current_density`` fails on the partition of
W5 until the rails beside the column are relieved, for instance by a via
stack nearer the column's east edge.

The top's results are open (section 8).

6. Grid design
==============

6.1 Partition
-------------

The partition's grid is built by ``flow/dc_aperture/pdn.tcl``. Its layers
in W5 are listed below.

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
strap carries 3.75 to 4.28 mA and each VSS strap 3.84 to 4.15 mA at its
pin in W5, 64.4 mA (VDD) and 64.5 mA (VSS) in all.

6.2 Top
-------

The top's grid is built by ``flow/maar_dc/pdn.tcl``. The supply enters at
the ten taps on the northmost of two TopMetal2 bus pairs. TopMetal1 straps
carry it south through the strip, one over each partition strap, and the
Metal4 and Metal5 mesh ties the strip's rails to them. TopMetal2 below the
buses carries no supply and is left to the long signal lines. The layers
in W5 are listed below.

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
VSS bus below. The taps of W5 are listed below. ``make tap_sources`` finds
the feed points of the top's configuration at their centres.

=====  =========================  =========================
Pair   VDD centre (um)            VSS centre (um)
=====  =========================  =========================
1      (235.730, 1761.520)        (295.730, 1761.520)
2      (767.185, 1761.520)        (827.185, 1761.520)
3      (1298.640, 1761.520)       (1358.640, 1761.520)
4      (1830.095, 1761.520)       (1890.095, 1761.520)
5      (2361.550, 1761.520)       (2421.550, 1761.520)
=====  =========================  =========================

W5's top run was configured at commit 528930e, whose feed points lie
inside every tap but up to 2.16 um west of its centre.
``make grid_drop`` takes each tap's current as the sum of the segment
currents that cross the feed box, which gives an upper bound. The currents
of W5's taps are open (section 8).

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
straps to the partitions' pins. W5 uses 60% of the partition's share.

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

The partition's figures come from ``make current_density`` and the
partition's picture of ``make drop_maps`` on W5, and from
``make workload_activity``, which ran the probe and judged the window's
activity against W5's partition run. The partition's drop and strap
currents are read from W5's drop analysis with the readers that
``make grid_drop`` uses. The top's whole run W5 ended in its DRC check
without a report, so ``make grid_drop``, ``make leakage``, the top's
``make current_density`` and its drop map were not run, and the top's
power, drop, current density and tap currents, the sum of both levels and
the chip's allowance are open. ``make grid`` on W5 therefore fails.

Not run are a drop analysis at the slow or fast corner, a dynamic drop
analysis, and an electromigration check of signal wires. The current
limits at 125 C rest on the activation energy and current exponent of
section 5.1, which the kit does not give.
