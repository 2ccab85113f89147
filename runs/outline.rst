.. ===========================================================================
.. outline.rst : both levels at 63% and 68%, run R5
.. ===========================================================================

=====================================================
Run R5: the partitions at 63% and the strip at 68%
=====================================================

1. Cause
========

The layouts up to R4 met routing with the strip at 36% and the partition at
57.0%, because the strip overflowed at 68% in R1 and the target was lowered
in the flow's settings. The specification's targets are 63% for the
partitions and 68% for the strip's logic. The floorplan checks now hold
both within a point on the layout that detailed routing takes and on the
final one, and the die to the goal of 4.8 mm2. On the layouts of commit
94d52b4 they fail as below.

::

    FAIL utilization: 57.0% of the core left by SRAMs and halos, target 63% within 1 point
    FAIL die_area: 5.434 mm2 (at most 4.8)
    FAIL strip_utilization: 34.8% of the strip, target 68% within 1 point

With the outline derived at 63% and 68%, the strip is 169 to 174 um tall.
The first global route on the old grid overflowed by 16,792 tracks. Its
congestion report put almost all of it on horizontal edges in the middle
of the strip (x = 1,000 to 1,600 um). TopMetal2, the one wide horizontal
layer, was 3.2% used. The partition's abstract blocked TopMetal1 over its
whole outline, so the global router had 3,770 TopMetal1 tracks in all and
no way down from the strip onto TopMetal2 over the partitions, and three
TopMetal2 bus pairs covered two thirds of the strip's own TopMetal2.

2. Attempts
===========

Each attempt was judged at global route on the full die. The overflow is
the global router's count of tracks over the adjusted capacity; slack is
the flow's, at the slow corner after the repair at global route.

===  ===========================================================  ==========  =========
No.  Change over the row before                                   Overflow    Slack ns
===  ===========================================================  ==========  =========
1    outline at 63% and 68%, grid and abstract as before          16,792      n/a
2    abstract blocks TopMetal1 on the straps only; two north      7,788       n/a
     TopMetal2 bus pairs instead of all the strip's
3    margins beside the partitions closed to placement, density   5,845       -6.09
     0.72 (the placer had spread cells 1.2 mm down the margins)
4    combiner built as two pair sums with kept borders            2,172       +0.235
4b   as 4, pair sums held in boxes over the channels              5,929       -5.57
5    as 4, routability-driven placement, Metal5 mesh at 60.48 um  1,344       +0.258
6    Metal3 reserve 0.40 instead of 0.50                          1,053       +0.292
===  ===========================================================  ==========  =========

In attempt 3 the rest of the overflow sat over the middle of the strip,
and 80% of it was on nets inside the top that the combiner's adder tree
had formed from the weighted samples of three or four partitions at once.
Synthesis had built each lane's four-term sum as one compressor tree,
which mixed apertures 1, 2 and 3. Attempt 4 splits each lane sum into two
pair sums in the RTL (specification, 3.9) and keeps their borders in
synthesis, so that only the pair sums reach the middle. The placer put the
western pair over ``u_ap1`` (median x = 977 um) and the eastern over
``u_ap2`` (1,717 um). Holding them in narrow boxes over the channels
(attempt 4b) crowded their pins and was dropped.

After attempt 6 the global route had no edge beyond its tracks. The first
detailed route left four Metal4 spacing markers, one at each partition,
where the router jogged a ``wsmp_data`` wire beside the partition's clock
pin into the partition's obstruction. The partition's clock pin now keeps
2 um free on each side. A second layout left two shorts between north
ring pins and a Metal4 mesh stripe that ran into them, so mesh stripes now
end below any north pin. The top's keep-outs over the partitions' edge via
pads come from a list that the partition writes with its views (540
keep-outs), not from fixed values.

3. Utilization
==============

The partition's row of rows and sites fixes the die at 3:2, so one row of
the partition moves the strip by about 1.5 points. The outline is now the
count of rows and sites that comes nearest to both targets, with the
top's growth of 26% from synthesis to the routed layout. Repair after the
tree and at global route adds about a point at the top, so the strip is
sized for 68.5% at the end. The runs that set these figures are below.

==========================  ===============  ======  ============  ============
Strip height and die        Partition        Strip   Strip, route  Strip, final
==========================  ===============  ======  ============  ============
169.44 um, 4.711 mm2        646.56 x 1591.4  first   n/a           69.8%
173.54 um, 4.713 mm2        647.52 x 1587.6  row     66.3% (tree)  67.0%
172.26 um, 4.706 mm2        647.04 x 1587.6          66.6% (tree)  67.4%
170.02 um, 4.694 mm2        646.08 x 1587.6          68.5% (tree)  69.6%
170.98 um, 4.699 mm2        646.08 x 1587.6  kept    68.3%         68.4%
==========================  ===============  ======  ============  ============

The kept layout is judged on the layout after global route and repair,
which detailed routing takes, and on the final one; after the clock tree
alone the top stands at 67.0%, because the tree step's repair takes
buffers out that the global route's repair puts back. The partition stands
at 62.5% after its tree and 62.6% at the end.

4. Results
==========

The figures below compare the layouts before (partition J, top R3 and R4)
with R5 on the kept settings. Slack is the flow's own on extracted wires
after the ECO.

==========================  ===========================  ===========================
Figure                      J, R3, R4                    R5
==========================  ===========================  ===========================
Partition                   696.48 x 1583.82 um, 57.0%   646.08 x 1587.60 um, 62.6%
Die                         2855.04 x 1903.36 um         2654.88 x 1769.92 um
Die area                    5.434 mm2                    4.699 mm2
Strip                       308.2 um, 34.8%              170.98 um, 68.4%
Global route overflow       0                            174 tracks, none beyond
                                                         their tracks
Router markers, antennas    0, 0                         0, 0
Top setup / hold (fast)     +0.472 / +0.101 ns (R3)      +0.416 / +0.103 ns
Partition setup / hold      +0.232 / +0.072 ns (J)       +0.361 / +0.052 ns
==========================  ===========================  ===========================

The 174 tracks over the adjusted capacity lie on edges that still had free
tracks, since the reserve is 15% or more on every layer. 692 diodes stand
beside the top gates that the partitions drive (the abstract has no
antenna values). The sign-off command's figures for this layout stand in
the run table.

5. The outline after alignment attempt 4
========================================

The normalized slicer of alignment attempt 4 (commit ca30035) adds three
multipliers a lane where there were two, and the top's cell area at
synthesis grows from 244,432 to 287,337 um2 (17.5%). The partition adds
the ``wsmp_weight`` register and is unchanged otherwise. The SRAM column
with its halos sets the partition's least height (1,583.2 um for a column
ending at 791.6 um), so the strip alone takes the growth, and the die grows
with it at 3:2. The layouts that decided the outline are listed below
(main's build, flow slack on extracted wires after the ECO).

===  ===========================================  ==========  ========  ================
Run  Strip sizing                                 Die mm2     Strip     Top setup, hold
===  ===========================================  ==========  ========  ================
A1   68% with 13% growth, die cut to 4.8 mm2      4.800       69.7%     +0.155, +0.098
A2   68% with 13% growth                          4.822       70.0%     +0.208, +0.105
A3   68% with 16% growth                          4.848       67.1%     +0.236, +0.102
===  ===========================================  ==========  ========  ================

A1 routed without a marker, but its strip stands 1.7 points above the
requirement's 68%. A2 shows the growth of the tree and repairs at 16.3%
rather than 13%: the new slicer's stages are longer, and timing repair
sizes them up. A3 sizes the strip with 16% and stands at 67.0% after global
route and 67.1% final, within a point, on a die of 2696.64 x 1797.76 um.
The locked goal of 4.8 mm2 is missed by 1.0%, and stays open with this
cause. Meeting both would take about 2% less cell area in the top, which
the slicer's arithmetic cannot give without another change of its numbers.
A1 and A2 also failed the test group's detailed placement until its box
was drawn at 65% (three MBIST flops found no room at 72%), and A1 failed
the check for cells south of the strip on three hold buffers in the west
margin, which the check now excludes as a whole.

6. Area by unit in release 1.1
==============================

Release 1.1 was signed off on run W10, whose layouts a build of commit
50e22a5 gives again bit for bit. The figures below come from such a build,
whose sign-off slack and hold match W10's at both levels. Without the four
partitions and fill, the top holds 23,596 cells of 287,337 um2 after
synthesis, 28,303 cells of 370,232 um2 after placement and 29,130 cells of
366,817 um2 in the final layout. Areas are cell footprints from the cell
LEF, which exceed the Liberty areas of synthesis by 0.04%, all of it in
``sg13g2_a22oi_1``.

The flow's synthesis keeps no border but the pair sums', and its netlist
names only the registers, clock gates and pair-sum cells after their unit.
Each cell is therefore counted with the registers that its outputs reach
through logic. A cell whose paths all end at data inputs of one unit, or of
one part of the slicer, belongs to it, and a cell that reaches two or more
is counted as shared. Clock, reset, scan-enable and scan-data pins count as
trees of their own. The test access unit has no register, so its five cells
are counted in the trees they drive. The synthesis column comes from a
separate synthesis of the same RTL and constraints that keeps the border of
every unit of the top (290,631 um2, 1.1% more than the flow's), in which
the cells found by their outputs differ from those inside each unit's
border by 1.0% at most. The placed column is the layout after placement and
its repair (``3_place.odb``), the final column the routed layout
(``6_final.odb``), and the share is of the placed total.

The top's area by unit is listed below, with its cells as placed (um2).

==============================  ========  ==========  ==========  ==========  ======
Unit                            Cells     Synthesis   Placed      Final       Share
==============================  ========  ==========  ==========  ==========  ======
Slicer, norm product            3,609     33,875      36,845      36,513      10.0%
Slicer, lane gain product       4,571     41,924      47,719      46,813      12.9%
Slicer, soft product, decision  3,730     35,834      38,291      37,564      10.3%
Slicer, gain-control product    1,341     10,932      14,122      14,484      3.8%
Slicer, level-scale registers   632       11,784      15,642      15,246      4.2%
Slicer, level-scale divider     884       12,683      12,574      12,630      3.4%
Slicer, weight reciprocal       336       3,482       4,964       4,022       1.3%
Slicer, rest                    253       2,052       2,974       2,642       0.8%
Slicer, all                     15,356    152,566     173,130     169,915     46.8%
Framer link                     1,627     37,233      49,992      49,667      13.5%
Gardner detector                2,393     23,462      29,045      27,726      7.8%
NCO                             2,321     24,386      27,056      26,445      7.3%
Combiner and pair sums          1,562     15,139      22,364      18,939      6.0%
Ring controller                 1,246     17,810      21,686      22,972      5.9%
Loop filter                     1,282     14,922      16,513      16,286      4.5%
MBIST controller                224       3,968       5,300       5,100       1.4%
Reset synchronizers, mux        6         294         414         414         0.1%
Shared by two or more           583       615         6,247       4,752       1.7%
Into partition pins             733       11          10,264      5,837       2.8%
Into output ports               121       116         1,288       1,036       0.3%
Reset and scan trees            556       80          4,759       6,497       1.3%
Clock tree                      0         0           0           4,942       n/a
Buffers without a load          282       0           2,094       2,078       0.6%
Tie cells                       11        29          80          80          0.0%
Antenna diodes                  0         0           0           4,131       n/a
Total                           28,303    290,631     370,232     366,817     100.0%
==============================  ========  ==========  ==========  ==========  ======

The slicer holds 46.8% of the placed top, and its three lane multipliers
with their shifts, limits and table reads hold 33.2%. The level-scale
table's 168 registers take more area as scan flops (15,642 um2) than the
divider that fills them. The rows for partition pins, output ports and the
reset and scan trees are almost all buffers of the layout, and the
partition-pin row holds the 180 ADC delay cells (2,613 um2). From the
flow's synthesis to placement the top grows by 28.8%. The registers and
clock gates grow by 33,118 um2 with the scan swap. The cells that timing
repair adds or rebuilds hold 58,367 um2 in 5,918 cells, while the logic
left from synthesis shrinks by 16,359 um2, and 13,310 um2 of the repair's
cells are gone again in the final layout.

Each cell that the layout adds is named after the step that made it. The
layouts' cells by name are listed below. No cell carries the prefix
``split``, and the kit has no tap or end cells, so the layouts hold none.

==============================  ======================  =======  ==========  =======  ==========
Name prefix                     Cells of                Placed   Placed um2  Final    Final um2
==============================  ======================  =======  ==========  =======  ==========
(synthesis names)               logic                   20,056   190,450     19,846   188,806
(synthesis names)               registers, clock gates  1,655    113,632     1,655    112,878
rebuffer                        timing repair           3,651    37,333      3,284    24,395
remap                           timing repair, logic    2,267    21,034      2,217    20,662
fanout, max_length, load_slew   design repair           421      4,565       477      3,680
input, output                   port buffers            62       524         62       604
port_buffer_adc                 ADC delay cells         180      2,613       180      2,613
hold                            hold repair             0        0           286      3,486
clkbuf                          clock tree              0        0           353      5,483
scan_tie_cell, u_apN_N          tie cells               11       80          11       80
u_apN_output_diode              antenna diodes          0        0           749      4,077
ANTENNA                         antenna repair          0        0           10       54
FILLER                          fill                    0        0           29,720   285,548
==============================  ======================  =======  ==========  =======  ==========

The 282 buffers without a load (2,094 um2, 0.6% of the placed top) hang on
two tie nets that the scan stitching leaves behind. The scan swap ties
every scan-data pin to ``scan_tie_cell``, and timing-driven global
placement buffers that net (261 cells) and the net of the tie cell that
holds ``scan_out`` at zero (21 cells). The stitching then moves every
scan-data pin and scan output onto the chains. It removes a tie cell only
when nothing else is left on its net, and the buffers are, so both trees
stay in all later layouts.

7. Setup paths of release 1.1 against W7
========================================

Sign-off's slack group was run on both levels of W10's layouts and of a
rebuild of commit c387a49, release 1.0. The rebuild gives +0.443 and +0.321
ns setup and +0.050 and +0.097 ns hold at the partition and the top, the
figures of W7, so it stands for W7 below. Commit c387a49 differs from W7's
commit 5470e47 in documents, the power probe and the pending list only. The
mbist mode has the same 20 worst setup endpoints as func at both levels,
and shift, at its 40 ns period, has none below +13.70 ns at the partition
and +23.34 ns at the top in W10. The tables therefore give func at the slow
corner.

Each table lists a run's 20 worst setup endpoints from sign-off's timing,
with the worst path to each reported again on sign-off's extracted layout
(ns). Stages are the cells after the startpoint, and the cell delay
includes the startpoint's own arc. Repair counts the cells named
``rebuffer``, ``remap``, ``fanout``, ``max_length``, ``load_slew``,
``hold``, ``input``, ``output`` and ``port_buffer``, with their delay. The
wire delay is the delay along the nets alone, since a wire's capacitance
shows in the delay of the cell that drives it.

The top's 20 worst setup paths in W10 are listed below.

===  ======  ========================  ========================  ======  ======  ======  =========
No.  Slack   From                      To                        Stages  Cells   Wires   Repair
===  ======  ========================  ========================  ======  ======  ======  =========
1    +0.063  scan_in[12]               u_ap3/scan_in[0]          3       2.57    0.15    3, 2.35
2    +0.212  u_ap2/wsmp_amplitude[6]   ref_index[1]              23      7.91    0.17    1, 1.26
3    +0.237  u_ap0/wsmp_data[16]       comb_data[33]             20      7.87    0.16    1, 0.84
4    +0.239  u_ap0/wsmp_data[16]       comb_data[30]             19      7.86    0.16    1, 0.84
5    +0.249  u_ap0/wsmp_data[16]       comb_data[35]             22      7.87    0.16    2, 0.97
6    +0.280  u_ap3/wsmp_amplitude[11]  divisor[17]               21      7.83    0.19    6, 3.74
7    +0.283  u_ap2/wsmp_amplitude[6]   ref_index[0]              23      7.85    0.17    1, 1.26
8    +0.296  u_ap0/wsmp_data[52]       comb_data[71]             22      7.85    0.19    4, 1.29
9    +0.299  u_ap3/wsmp_amplitude[11]  divisor[16]               22      7.85    0.19    6, 3.74
10   +0.321  u_ap3/wsmp_amplitude[11]  remainder[12]             18      7.81    0.19    6, 3.74
11   +0.330  u_ap0/wsmp_data[32]       comb_data[52]             21      7.73    0.17    2, 1.43
12   +0.340  u_ap0/wsmp_data[16]       comb_data[34]             21      7.78    0.16    1, 0.84
13   +0.341  u_ap0/wsmp_data[0]        comb_data[16]             20      7.77    0.22    1, 0.78
14   +0.343  u_ap0/wsmp_data[32]       comb_data[50]             20      7.76    0.16    2, 1.43
15   +0.362  u_ap0/wsmp_data[0]        comb_data[17]             20      7.73    0.22    1, 0.78
16   +0.376  u_ap0/wsmp_data[32]       comb_data[53]             24      7.82    0.16    5, 1.76
17   +0.385  u_ap0/wsmp_data[16]       comb_data[32]             19      7.73    0.16    1, 0.84
18   +0.405  u_ap0/wsmp_data[0]        comb_data[14]             20      7.64    0.23    1, 0.96
19   +0.411  gain[11]                  lane_gain[28]             28      6.53    0.09    5, 2.36
20   +0.412  comb_erased[8]            lane_gain[42]             32      6.47    0.06    20, 3.51
===  ======  ========================  ========================  ======  ======  ======  =========

Seventeen of them start at the partitions' north pins, whose
clock-to-output arcs take 1.7 to 2.5 ns of each path. Twelve end in the
combiner's ``comb_data`` registers after a pair sum and the lane sum, two
in the ring controller's reference choice ``ref_index`` and three in the
load of the level-scale divider. The last two are the slicer's lane gain
product, from the gain register and from the erasure pattern through the
scale table. The wires from the partitions to the middle of the strip are
driven by single ``sg13g2_buf_1``, ``sg13g2_inv_1`` or ``sg13g2_xnor2_1``
cells into 90 to 220 fF, each of them 0.8 to 1.4 ns of its path. No net on
these paths has a fan-out above 8.

The partition's 20 worst setup paths in W10 are listed below.

===  ======  ========================  ========================  ======  ======  ======  =========
No.  Slack   From                      To                        Stages  Cells   Wires   Repair
===  ======  ========================  ========================  ======  ======  ======  =========
1    +0.174  mbist_en                  sram[1]/B_MEN             9       1.30    0.08    7, 0.93
2    +0.260  mbist_en                  sram[1]/A_MEN             9       1.12    0.07    7, 0.81
3    +0.319  mbist_en                  sram[0]/A_MEN             9       1.18    0.07    7, 0.88
4    +0.363  mbist_en                  collar gate/GATE          8       1.07    0.03    6, 0.70
5    +0.412  mbist_en                  sram[0]/B_MEN             9       1.28    0.09    7, 0.91
6    +0.434  mbist_en                  fill_count[7]             9       1.52    0.02    5, 0.80
7    +0.446  mbist_en                  fill_count[0]             9       1.49    0.03    5, 0.80
8    +0.499  mbist_en                  sram[2]/B_MEN             7       1.16    0.03    5, 0.79
9    +0.500  dec_data_q[0]             q[0][15]                  27      6.54    0.03    5, 1.18
10   +0.500  dec_data_q[0]             q[0][14]                  27      6.54    0.03    5, 1.18
11   +0.507  mbist_en                  filled                    9       1.46    0.03    5, 0.80
12   +0.510  mbist_en                  fill_count[8]             9       1.46    0.03    5, 0.80
13   +0.570  sram[0]/B_DOUT[15]        read_word[15]             0       6.74    0.00    0, 0.00
14   +0.576  sram[0]/B_DOUT[6]         read_word[6]              0       6.74    0.00    0, 0.00
15   +0.576  sram[0]/B_DOUT[7]         read_word[7]              0       6.74    0.00    0, 0.00
16   +0.578  sram[0]/B_DOUT[4]         read_word[4]              0       6.74    0.00    0, 0.00
17   +0.578  sram[0]/B_DOUT[5]         read_word[5]              0       6.74    0.00    0, 0.00
18   +0.580  sram[2]/B_DOUT[0]         read_word[32]             0       6.71    0.00    0, 0.00
19   +0.581  sram[0]/B_DOUT[3]         read_word[3]              0       6.73    0.00    0, 0.00
20   +0.581  sram[2]/B_DOUT[3]         read_word[35]             0       6.71    0.00    0, 0.00
===  ======  ========================  ========================  ======  ======  ======  =========

Ten start at the north pin ``mbist_en`` and end at the SRAMs' memory
enables, the MBIST collar's clock gate and the elastic buffer's fill count.
Their input delay of 5.0 ns leaves them about 1.5 ns for up to nine stages,
the first of them the port's input buffer. Two run in the delay tracker
from ``dec_data_q`` to ``q``, and eight carry SRAM read data straight into
``read_word``, whose 6.7 ns access time leaves no room for logic.

The top's worst endpoint is not the same in the two runs. W7's worst path,
``scan_in[15]`` to ``u_ap3/scan_in[3]`` at +0.321 ns, stands at +1.146 ns
in W10. W10's worst, ``scan_in[12]`` to ``u_ap3/scan_in[0]``, ends at the
first flop of the partition's chain 0, a flop of the ring domain, so the
7.692 ns bound between ``clk`` and ``ring_clk`` applies to it without clock
latency. Its input delay of 1.9 ns still counts from the mean clock arrival
at the top's registers. This path and the worst path into the combiner,
``u_ap0/wsmp_data[16]`` to ``comb_data[33]``, split up as below (ns). The
launch clock of the scan path is the mean arrival that its budget counts
from.

=================================  =========  =========  =========  =========
Term                               Scan, W7   Scan, W10  Comb, W7   Comb, W10
=================================  =========  =========  =========  =========
Launch clock                       2.193      2.427      0.971      1.058
Input delay                        1.900      1.900      n/a        n/a
Port or partition arc              0.169      0.220      2.769      2.502
Logic, buffers and wire            1.884      2.501      4.787      5.527
Capture clock                      n/a        n/a        2.008      2.161
Uncertainty less CRPR              n/a        n/a        0.190      0.178
Setup                              0.604      0.581      0.375      0.351
Slack                              +0.942     +0.063     +0.608     +0.237
=================================  =========  =========  =========  =========

On the scan path the reference arrival is 0.234 ns later, because the top's
tree is longer in W10 (latency 1.00 to 2.32 ns for 1,625 sinks, against
0.90 to 2.02 ns for 1,556), and a bound without latency gives nothing back
at the capture end. The 2 mm from the scan pins at the west edge to
``u_ap3`` are driven by three ``sg13g2_buf_1`` (159, 110 and 89 fF) where
W7 had two ``sg13g2_buf_2``, which costs 0.62 ns. The flow's timing reads
this path at +0.46 ns after its ECO, above the ECO's 0.40 ns margin, so the
ECO left its buffers as they were, and sign-off's extraction reads the path
0.40 ns worse.

The functional paths lost as much. Without the scan inputs, W7's worst
setup was +0.474 ns (the slicer of release 1.0, ``gain`` to ``gained``) and
W10's is +0.212 ns. The 17 paths of W10's list that run from the partitions
to the combiner, the ring controller and the divider lost 0.17 to 0.55 ns
at the same endpoints, 0.38 ns on average. On ``comb_data[33]`` the
partition's arc is 0.27 ns faster in W10, but the top's part is 0.74 ns
longer. The west pair sum's last gate, an ``sg13g2_xnor2_1``, now drives
122 fF of wire itself and a buffer then drives 172 fF more, where in W7 the
gate drove 10 fF into a buffer that took 178 fF. The placer put the
combiner's registers at a median x of 2,186 um, beside the east pair sum
(2,065 um) and 1.0 mm from the west one (1,185 um). In W7 they stood
between the two (1,235 um against 922 and 1,611 um), so the west pair sum's
result now crosses 1.1 mm of the strip instead of 0.65 mm. The strip for
the normalized slicer is 202.6 um tall against 172.6 um, on a die of
2696.64 x 1797.76 um against 2657.28 x 1771.52 um. Before its ECO the flow
read the routed top at -0.270 ns in W10 against +0.098 ns in W7, and the
ECO stopped at +0.275 ns (W7 +0.365 ns after two rounds), short of its
margin, because further steps cost more area than they gained.

The partition's worst endpoint changed as well. W7's worst, the read data
of SRAM 0 into ``read_word[6]`` at +0.443 ns, is +0.576 ns in W10, since
the access time is the same, the register's clock comes 0.09 ns later
against the SRAM's and 0.04 ns more clock pessimism is removed. W10's
worst, ``mbist_en`` to ``B_MEN`` of SRAM 1 at +0.174 ns, was +0.623 ns in
W7. It splits up as below (ns).

=================================  ========  ========
Term                               W7        W10
=================================  ========  ========
Launch clock (mean arrival)        1.172     1.367
Input delay                        5.000     5.000
Pin to B_MEN                       0.863     1.382
Of this, the input buffer          0.126     0.309
Capture clock at B_CLK             0.627     0.798
Uncertainty                        0.250     0.250
Setup                              0.411     0.317
Slack                              +0.623    +0.174
=================================  ========  ========

The clock costs this path only 0.024 ns, because the SRAM's clock moves
with the mean arrival. The partition's tree is 0.2 ns longer in W10
(latency 1.25 to 1.43 ns against 1.04 to 1.16 ns, largest slew at a
register 395 ps against 125 ps), and the clock tree step notes that the
cell families it keeps to for alike clock paths add 14% to its latency. The
loss lies between the pin and the SRAM. The input buffer ``input4004`` is
an ``sg13g2_buf_1`` (0.31 ns into 58 fF, 0.30 ns slew) where W7 had an
``sg13g2_buf_16`` (0.13 ns), its slow edge adds 0.17 ns to the next two
gates, and restructuring added a stage. The flow's timing reads the path at
+0.24 ns after routing, far above the partition's ECO margin of 0.05 ns, so
nothing repaired it. Between the runs the partition's outline was sized for
10% growth instead of 11% and its Metal5 mesh became ties above the SRAMs.
Neither was isolated as the cause of the longer tree.

Only sign-off's slack group ran on W10's layouts and on the rebuild, and
only the slow corner's setup paths were compared. Hold, the typical and
fast corners and flat timing were not. The rebuild ran the router and its
ECO at the eight threads that the Makefile sets, as W7 did. The split of
area by unit and of each path's delay was computed outside the flow, from
the layouts and sign-off's reports of both runs, and is not repeated by any
target.

8. The slot slicer and the top's ECO margin
===========================================

8.1 Area
--------

Section 6 puts a third of the top's placed area in the slicer's twelve
lane products, and the lane gain products alone at 12.9%. Only the lanes
that carry an on-time symbol need a lane gain and a soft product, and the
NCO's alternating labels allow at most two of them in a cycle. Commit
788aa02 therefore forms both products in two slots, for the lowest and the
highest on-time lane, and keeps the normalized sample in every lane, since
the Gardner detector reads all four (specification section 3.11). Each
slot's level scale is read at the combiner's edge, with the table's write
of that edge forwarded, so the slot's gain product starts from a register
and no longer from the 16-way scale multiplexer. Every port carries the
values of a computation in each lane. ``make slicer_slots`` compares the
slicer with that of release 1.1 over 1.2 million random cycles, and fails
on a third on-time lane, which an assertion in the slicer reports. The
gain control sums over the two slots.

The areas are listed below. The synthesis with every unit's border kept is
the one of section 6, and the layout figures are without the partitions
and fill.

==================================  ============  ============  ======
Figure                              Release 1.1   Slot slicer   Change
==================================  ============  ============  ======
Synthesis, borders kept (um2)       290,521       254,989       -12.2%
Slicer, border kept (um2)           153,039       117,880       -23.0%
Flow's synthesis (um2)              287,337       252,494       -12.1%
Placed cells                        28,303        23,487        -17.0%
Placed area (um2)                   370,232       322,544       -12.9%
Final cells                         29,130        24,108        -17.2%
Final area (um2)                    366,817       328,798       -10.4%
Repair and clock-tree cells, final  6,679         4,453         -33.3%
Die (um)                            2696.64 x     2666.40 x
                                    1797.76       1777.60
Die area (mm2)                      4.848         4.740         -2.2%
==================================  ============  ============  ======

The die follows from the strip at 68% (section 5), so the saving buys a
die of 4.740 mm2 at 3:2, under the goal of 4.8 mm2, with the strip at
67.6% and the partitions at 62.9% and 63.1% on the final layout (run E4).
The partitions' outline did not move. With the tie net's dead buffers
removed and the strip sized for 14% (commit 861fe29), the release run W12
stands at 2662.08 x 1774.72 um (4.724 mm2), the strip at 68.1% after global
route and 68.2% final, and the partitions at 62.4% and 62.6%.

8.2 Setup margin
----------------

With the slot slicer the top's worst path was still the scan feed of
section 7 (``scan_in[12]`` to ``u_ap3/scan_in[0]``), which sign-off read at
-0.029 ns while the router's own extraction read +0.41 ns, above the ECO's
margin of 0.40 ns, so the ECO left its ``buf_1`` repeaters. The routed
layout, timed in the router's session with sign-off's parasitics in place
of its own, reads the 40 worst endpoints 0.31 ns later on average (0.03 to
0.45 ns), and the wires of the worst paths carry about 15% more
capacitance (0.21 against 0.18 pF on the east partition's
``wsmp_ontime[1]``, 0.25 against 0.22 pF inside the slicer). No option of
the router's extraction (context depth, coupling reach, LEF resistance)
closes the gap, and a flat rise of the late capacitance shifts paths by
-0.49 to +0.28 ns against sign-off. The ECO therefore keeps the mean gap
on top of sign-off's target: 0.45 ns for every path, and 0.15 ns more for
the scan feeds to the ring-clock flops of the partitions, by a tighter
bound in the ECO's session only.

The runs are listed below. E1 to E4 ran the top's ECO and sign-off's slack
check only, E3 on commit a8efd54 with the ECO settings of its row.

===  =======  =====================================  ========  ======  ======
Run  Commit   ECO margin                             Strip     Setup   Hold
===  =======  =====================================  ========  ======  ======
W10  cefe094  0.40 ns                                67.1%     +0.063  +0.105
E1   191d8fc  0.60 ns, slot slicer                   67.4%     +0.398  +0.117
E2   a8efd54  0.60 ns, partition of the seed fix     69.6%     n/a     n/a
E3   a8efd54  0.30 ns, feeds 0.45 ns tighter         67.6%     +0.090  +0.109
E4   62496b7  0.45 ns, feeds 0.15 ns tighter         67.6%     +0.240  +0.109
===  =======  =====================================  ========  ======  ======

E2 met its margin with 944 new buffers and 1,151 resized cells, which put
the final strip outside 68% within a point, so its slack was not read. In
E3 the worst path was the new slot-scale read from the east partition's
``wsmp_ontime[1]`` (+0.090 ns), whose unbuffered 1 mm wire sign-off reads
with 17% more capacitance. E4 passes sign-off's target of +0.15 ns at the
top. The partition's worst path is unchanged by this work (+0.174 ns in
W10, ``mbist_en`` to an SRAM's ``B_MEN``), since its RTL change lies off
that path.

9. Release 1.4
==============

Release 1.4 adds the level normalization (specification, sections 3.7 to
3.11), spare groups at both levels (section 7.4) and partition output
drivers sized for the top's loads (section 10.9). Synthesis gives the
figures below against release 1.3's sources (the ECO's patched RTL of
run W15), and ``make unit_area`` synthesizes each changed unit alone.

=======================================  =================  =================
Item                                     Release 1.3        Release 1.4
=======================================  =================  =================
Partition, synthesized                   24,366 cells,      25,570 cells,
                                         610,097 um2        621,938 um2
Top without partitions, synthesized      19,995 cells,      21,608 cells,
                                         253,199 um2        258,392 um2
Farrow interpolator (four a partition)   39,782 um2         39,908 um2
Weighting                                24,873 um2         26,300 um2
Power estimator                          55,025 um2         58,095 um2
Combiner                                 12,463 um2         29,168 um2
PAM4 slicer                              110,706 um2        99,225 um2
=======================================  =================  =================

The estimator holds the amplitude register's slew, floor crossing and
weight cut, the weighting the lost-signal run, and the combiner the lane
levels, their leading-one search and the level flag, while the slicer
lost its scale table and join rule. The partition's logic grew by 2.0%
and the top's by 2.1%. The spares add 7,098 um2 in the partition and
4,387 um2 in the strip, and the output drivers sized for the loads of
run O6 (87 ``sg13g2_buf_8``, 29 ``buf_16`` and one ``buf_4``) about
0.9 points of the partition's utilization.

The layouts that set the outline are listed below. O1 to O5 ran on commit
f70cb05 with the strip's growth allowance of their row, O6 on f4451f6,
and O7 and O8 on the sources of de876bf with only the settings of their
row, O9 on de876bf itself.

===  =======  ====================================  ===========  ===========  =========
Run  Commit   Change                                Partition    Strip        Die mm2
===  =======  ====================================  ===========  ===========  =========
O1   f70cb05  strip growth 14%                      63.8, 63.9%  66.8, 66.9%  4.813
O2   f70cb05  strip growth 12.3% (measured in O1)   63.8, 63.9%  69.0, 69.1%  4.800
O3   f70cb05  strip growth 13%                      63.8, 63.9%  70.2, 70.2%  4.805
O4   f70cb05  12.3%, tree repair of failing paths   63.8, 63.9%  70.9, 70.9%  4.800
O5   f70cb05  strip growth 13.5%, kept              63.8, 63.9%  68.9, 69.0%  4.808
O6   f4451f6  lane-level RTL, spares in the         63.4, 63.6%  67.1, 67.2%  4.848
              partition's estimate
O7   de876bf  output loads of O6                    63.6, 64.0%  67.3, 67.3%  4.848
O8   de876bf  partition growth 11.5%, setup         62.4, 62.5%  67.3, 67.4%  4.903
              margin 0.25 ns
O9   de876bf  hold margins and shift delay cells    62.4, 62.5%  67.7, 68.5%  4.903
===  =======  ====================================  ===========  ===========  =========

Utilization is given after the tree (the partition) or global routing
(the strip) and at the end. The strip's growth from synthesis to the
final layout came out at 12.3% to 17.2% in O1 to O4, with the die one or
two sites wider or narrower, because the repair after the tree sized
every cell for two late resets in some of them and not in others (669
against 2,211 buffers). Repairing only the failing paths there (O4) kept
the sizing down but took away the size reductions that the full repair
makes, and ended higher. O5 takes the mean and lands inside the point.
With the lane-level RTL the partition, whose estimate left out its
spares, stood at 64.1% and 64.3%, outside its point, so its estimate now
counts them (1.4%). O6's top gave the output loads of section 10.9; with
them the partition reached 64.0% (O7) and its worst path fell to +0.156
ns in the flow, so its estimate takes 11.5% of growth and its ECO keeps
0.25 ns of setup (O8). O9 adds the hold margins that flat timing asked
for (the run table and section 10.7 of the specification).

The partition needs 1,066,998 um2 (659.52 x 1617.84 um) at 63% with its
spares and drivers, 1.6% over the goal of 1.05 mm2, and the die at 3:2
with the strip at 68% needs 4,903,296 um2 (2712.00 x 1808.00 um), 2.2%
over the goal of 4.8 mm2. The partition's width is set by its area,
since its height is the SRAM column's least, and the die is set by the
strip's area, 0.2% wider than the row of partitions. Both goals are listed
in ``signoff/pending`` with these figures. Against release 1.3 (W15) the
partition gained 43,000 um2 of outline and the die 179,000 um2.
