.. ===========================================================================
.. top_route2.rst : taller strip and the top to GDS
.. ===========================================================================

================================================
Runs J, R2 and FL2: taller strip, top to GDS
================================================

1. Cause of the first route's overflow
======================================

The congestion report of R1 put 24,762 of its 26,246 overflowing tracks on
horizontal edges, every one of them in the strip. Metal3 was at 130% of its
adjusted capacity and Metal5 at 87%. Along the die the overflow peaked
between x = 1,000 and 2,000 um, at 3,600 to 4,600 tracks for each 200 um,
where the partitions' weighted-sample, NCO and MBIST buses converge on the
combiner. A column of gcells across the 144 um strip offered about 460
horizontal tracks on Metal3 and Metal5 against some 630 wanted there. The
placed picture shows why. The strip was under a tenth of the partitions'
height and held every bus that joins them.

The MBIST controller's misses were detours, not logic. The path from
``element[2]`` to ``address[1]`` (-5.96 ns) had three nets of 0.26 to
0.29 pF, about 1.5 mm of wire each, inside a controller whose registers lay
within 620 um of the west edge.

The grid's mesh took tracks as well. On a trial floorplan with a 251 um
strip, the earlier mesh (Metal4 every 5.04 um, Metal5 every 15.12 um) left
23,607 tracks of overflow after the first routes and 161 at the end,
against 13,816 and 4 with a mesh of 15.12 and 30.24 um.

2. Changes
==========

- Strip. The top utilization that derives the partition outline, and the
  strip utilization of the top, went from 68% to 36%. The partition now
  takes the top's cell area from the top's own synthesis, which the new RTL
  raised from 179,124 to 244,078 um2. The strip is 310 um tall.
- Partition height. The SRAM column must stay in the southern half, so the
  outline keeps a height of twice the column's top (791.6 um) and grows
  wider instead. The partition is 696.48 x 1583.82 um, at 57.0% of the core
  that the SRAMs leave.
- Mesh. Metal4 every 10.08 um and Metal5 every 30.24 um. At 15.12 um on
  Metal4 the flow's drop estimate reached 0.83% on VDD and 0.90% on VSS in
  the slicer's cluster, over the top's share of 0.6%. Via stacks of the mesh
  beside a side pin are removed, since one landed on three framer pins at
  the east edge.
- Test logic. The MBIST controller, test access and core reset synchronizer
  are held in a box at 6% of the die width, with every gate whose fan-out
  stays inside the group. Boxes for the ring, loop and framer groups were
  tried and dropped, because the tree's buffers join no group and the
  framer's gated branches came 0.9 ns late (spread 1.08 ns against 0.07 ns).
- Ports. The ADC nets are left untouched, since buffers for them went to
  the margins a millimetre away. Every other port gets a buffer.
- Corners. The tree, global route and ECO steps load the slow and fast
  corners, so hold at the fast corner is repaired. The ECO times the
  functional mode and keeps 0.4 ns of setup in hand, since sign-off read an
  MBIST data path to the far partition 0.37 ns later than the flow did.
- Stages. Global route (``grt-maar_dc``), detailed route, ECO and GDS are
  make targets with content stamps. Detailed routing refuses a global route
  with any edge over its capacity by more than the smallest layer reserve.
  The GDS holds the partition's own GDS and the SRAMs'.

The layer adjustments of 0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5 were
kept. Metal3 at 0.40 or 0.45, Metal5 at 0.10, more rounds, untimed routing,
a lower placement density and a sparse band over the partitions' pins each
left 1 to 11 edges a track over their adjusted capacity, as the kept
settings do.

3. Results
==========

The figures below compare the first route with the new one. Slack is at
the slow corner and hold at the fast corner, both from the flow's own
extraction.

==========================  =====================  =======================
Figure                      R1                     R2
==========================  =====================  =======================
Die                         2626 x 1751 um         2840 x 1893 um
Die area                    4.60 mm2               5.38 mm2
Partition outline           644.16 x 1606.50 um    696.48 x 1583.82 um
Strip height                144 um                 310 um
Strip cells, final          66.0% (placed)         35.1%
Top cells                   13,939 synthesized     19,327 synthesized
Global route overflow       24,697 tracks          0, then 2 edges at +1
Setup at global route       -5.96 ns               +0.31 ns, +0.40 repaired
Setup, after ECO            -5.96 ns               +0.455 ns
Hold, after ECO             -0.34 ns (slow)        +0.101 ns
Router violations           0                      0
Drop estimate, VDD / VSS    0.54% / 0.47%          0.74% / 0.59%
==========================  =====================  =======================

After the repair at global route, two edges carried one track over their
adjusted capacity, with free tracks left on each. Run J is the partition
on the new outline: setup +0.232 ns and hold +0.072 ns after its ECO, no
router violation and no antenna.

The sign-off command's slack, routing and antenna groups pass on both
levels, at every mode and corner. It times the top at +0.364 ns of setup
and +0.105 ns of hold, and the partition as below.

::

    PASS  routing      6 of 6 items passed, 270 s
    figures: wire_length_um=1.2787e+06 period_ns=7.692 setup_slack_ns=0.26329 hold_slack_ns=0.060156

4. Scan and clock
=================

The top has sixteen chains. Each passes one partition chain (699 to 753
flops) and 80 to 93 flops of the top. Chain 0 also takes the ring clock's
flops and has 166. No chain ends on a synchronizer's first stage. The
enable reaches 1,586 scan pins and the four partitions through 269
buffers, none driving more than 8 loads.

The tree clocks the partitions' ``clk`` pins at 1.45 to 1.47 ns and the
top's flops at 2.50 to 2.59 ns, so each partition's own 1.0 to 1.3 ns
brings its registers level with the strip. The flat script (run FL2) gives
the figures below on the final netlists and SPEF of both levels, one mode
and corner in each session.

=====  ======  =========  ==============  =====  ========  ========
Mode   Corner  Registers  Insertion ns    Skew   Setup     Hold
=====  ======  =========  ==============  =====  ========  ========
func   slow    12,683     2.293 to 2.540  0.247  +0.278    +0.214
func   fast    12,683     1.013 to 1.107  0.095  +2.822    +0.073
shift  slow    12,964     2.293 to 2.540  0.247  +22.491   +0.214
shift  fast    12,964     1.013 to 1.107  0.095  +26.525   +0.071
mbist  slow    12,683     2.293 to 2.540  0.247  +0.278    +0.214
mbist  fast    12,683     1.013 to 1.107  0.095  +2.822    +0.073
=====  ======  =========  ==============  =====  ========  ========

The limits of 5.1 ns and 0.7 ns bind in the modes at speed. With a skew
limit of 0.2 ns the script failed on func at the slow corner (skew 0.338 ns
on an earlier layout of this run).

5. Open
=======

The sign-off command's electrical group still lists the 180 ADC ports,
which meet the partitions' pins with no buffer between. The partitions
stand on the die's south edge, so no row lies between port and pin. A band
of rows under the partitions would take the buffers, at the cost of moving
the partitions off the edge.

The flow's drop estimate at default activity reaches 0.74% on VDD in one
cluster at (1,475, 1,864) um, over the top's share, while the rest of the
strip stays under 0.6%. DRC, LVS, the strict antenna deck and the
sign-off ir check were not run on the new GDS, and the taps have moved with
the die.

6. Run R3: port buffers and supply drop
=======================================

6.1 Port-buffer band
--------------------

The partitions now stand on a band of three rows (11.34 um) at the south
edge, and each of the 180 ADC ports drives one ``sg13g2_buf_1`` there,
placed on the site below the partition pin that it feeds. The port is drawn
at the die's edge straight under that pin. The band's lowest row is removed,
since its rail vias would reach outside the die, and its top row stays
empty, since the grid drops a rail on the partitions' edge. Blockages cover
the band between the buffers. A Metal5 pair along the band joins its Metal4
stubs to the margin straps, and every stub under an ADC pin column is
removed with its vias and pads. The die grew to keep the strip's area at
36%.

The floorplan check's south-edge rule now asks that the partitions stand
directly on a band of one to three rows and that every ADC port drive one
cell in the band within 10 um of its partition pin. On the placed layout of
R2 it fails as below, and on R3 it passes.

::

    FAIL partition_band: partitions stand on the port-buffer band at the south edge: bottoms at 0.00 um, 0.00 rows (1 to 3)
    FAIL adc_port_buffers: 0 of 180 ADC ports drive one cell in the band within 10.0 um of their partition pin; ...
    PASS partition_band: partitions stand on the port-buffer band at the south edge: bottoms at 11.34 um, 3.00 rows (1 to 3)
    PASS adc_port_buffers: 180 of 180 ADC ports drive one cell in the band within 10.0 um of their partition pin; not:

6.2 Supply drop
---------------

The sign-off ir map of the earlier layout put every one of its worst points
in the west margin, falling steadily from 0.47% at y = 1,077 um to 1.16% at
the clock root buffer in the south-west corner. The margin rows beside the
partitions were fed by one pair of TopMetal1 straps 1.64 um wide and 1.6 mm
long, and Metal5, the only layer that joins those straps to the rails, was
laid in the strip alone. Between the strip and the corner the rows hung on
Metal4 mesh stripes 0.6 um wide. The margin straps are now 7.0 um wide, and
the Metal5 mesh starts at the band, so its pieces in the margins tie the
rows to the straps every 30.24 um. The channels carry no Metal5 pieces,
since the grid could not repair a channel crossed by them.

The flow's hotspot near the north taps comes from its default activity. The
sign-off map, with the workload's activity, reads 0.20% there and at most
0.31% anywhere in the strip, so no strap was added over that cluster. Via
stacks removed beside signal pins now go whole, because single Metal2 and
Metal3 pads left behind broke the minimum area on ten markers.

The sign-off command's ir check gave these drops on the candidate layouts,
with each partition counted at the 55.44 mW of its own run.

==========================================  ===========  ===========  ===========================
Grid                                        VDD          VSS          Worst point
==========================================  ===========  ===========  ===========================
Earlier layout, straps 1.64 um              1.16%        1.15%        clock root, (6, 11)
Straps 5.0 um                               0.562%       0.355%       west margin, (12, 880)
Straps 7.0 um                               0.927%       0.351%       clock root, (6, 12)
Straps 7.0 um, Metal5 in the margins        0.556%       0.305%       clock root, (6, 12)
==========================================  ===========  ===========  ===========================

The third row differs from the second in where placement put the clock
root, which shows that the margin's Metal4 was the weak link. The kept grid
leaves 0.04% of VDD in hand at the root.

6.3 Results
-----------

The figures below compare R2 with R3. Slack is at the slow corner and hold
at the fast corner, both from the flow's own extraction.

==========================  =====================  =======================
Figure                      R2                     R3
==========================  =====================  =======================
Die                         2840 x 1893 um         2855 x 1903 um
Die area                    5.38 mm2               5.43 mm2
Port-buffer band            none                   11.34 um, 180 buffers
Margin straps               1.64 um                7.0 um
Strip cells, placed         35.1%                  35.5%
Setup, after ECO            +0.455 ns              +0.472 ns
Hold, after ECO             +0.101 ns              +0.101 ns
Router violations           0                      0
Drop estimate, VDD / VSS    0.74% / 0.59%          0.87% / 0.56%
Sign-off drop, VDD / VSS    not run                0.556% / 0.305%
==========================  =====================  =======================

The feed points of the sign-off configuration follow the new taps.

The sign-off command's slack, electrical, routing, antenna, grid, macros and
placement groups pass every item of their own on R3. Each group still lists
its pending row, which nothing under it fails any more. The electrical group
reads as below.

::

    PASS  port_buffers: 0 ports meet logic with no buffer or pad between
    figures: die_area_um2=5.4342e+06 wire_length_um=1.5294e+06 period_ns=7.692 setup_slack_ns=0.33122 hold_slack_ns=0.082979

The flat script passes in every mode and corner on R3, with setup +0.278 ns
and hold +0.214 ns at the slow corner and hold +0.036 ns in shift at the
fast corner. Skew is 0.170 ns at the slow corner and 0.088 ns at the fast.

6.4 Open
--------

The VDD drop at the clock root leaves little in hand against the top's
share. A wider margin would take a larger die, since the margin straps
already fill the 19.2 um margin up to the partitions' spacing. DRC, LVS and
the strict antenna deck were not run on the R3 GDS.

7. Run R4: DRC at the partitions' north edge
============================================

7.1 Cause
---------

The top's DRC failed on 118 markers, every one of them along the partitions'
north edge at y = 1,595.16 um or on the TopMetal2 bus above it. The
partition's edge rail is VDD, and under each of its VDD TopMetal1 straps a
via stack joins that rail to the strap. The stack's pads are centred on the
outline, so they reach past it by 0.145 um on Metal2 and Metal4, 0.10 um on
Metal3 and 0.31 um on Metal5. The partition's abstract ends at the outline,
and the router put signal wires on the first track above it. The Metal5
wires came 0.01 um from the pads, which is where the 54 pairs of M5.b and
M5.e markers at the 40 um strap pitch stand. The M2.b and M4.b markers are
the same pads on their layers.

The TM2.bR marker is a 2 um signal wire on TopMetal2 that ran 608 um along
the southmost bus at 2.36 um. The router applies the layer's minimum
spacing of 2.0 um and not the kit's 5.0 um beside lines wider than 5 um.

7.2 Fix
-------

The grid step now lays routing obstructions after the grid stands. One box
on each of Metal2 to Metal5 covers each edge stack's pad, with the pad sizes
kept in the layout settings, so the router keeps its spacing from them.
The partition's signal pins on that edge have their centres at least
1.88 um from a stack's centre, so none is covered. A TopMetal2 obstruction 3.0 um tall runs across the die below
the southmost bus, which with the router's 2.0 um gives the 5.0 um. The
gaps between the buses are 4 um and take no signal wire.

7.3 Results
-----------

The kit's DRC deck (BEOL, recommended rules on) was run on a flat clip of
the top from y = 1,580 to 1,650 um across the whole die, once on the GDS
that the sign-off run had checked and once on the new one. Markers at the
clip's cut edges are left out. The table below gives the counts.

=========  ==========  ==========
Rule       R3          R4
=========  ==========  ==========
M2.b       1           0
M4.b       8           0
M5.b       54          0
M5.e       54          0
TM2.bR     1           0
=========  ==========  ==========

The same deck on the whole top, with the partitions' cells emptied, gave no
marker. The router reported no violation. It left one item uncounted, a
short on TopMetal2 among supply shapes and blockages, and the GDS holds no
shape inside the new TopMetal2 obstruction.

The sign-off command's slack, electrical, routing, antenna, grid, macros,
placement and ir groups pass on R4. The die and taps are those of R3. The
figures below compare the two runs.

==============================  ==============  ==============
Figure                          R3              R4
==============================  ==============  ==============
Setup, after ECO (flow)         +0.472 ns       +0.439 ns
Hold, after ECO (flow)          +0.101 ns       +0.100 ns
Setup (sign-off)                +0.331 ns       +0.050 ns
Hold (sign-off)                 +0.083 ns       +0.082 ns
Wire length (sign-off)          1.529 m         1.524 m
==============================  ==============  ==============

7.4 Open
--------

The sign-off setup slack is set by a scan input port into the far
partition's chain (``scan_in[8]`` to ``u_ap2/scan_in[0]``) in the
functional mode at the slow corner, as it was on R3 with another chain. The
reroute took 0.28 ns of its margin. The whole sign-off DRC, LVS and the
strict antenna deck were not run on the R4 GDS.
