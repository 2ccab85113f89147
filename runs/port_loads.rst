.. ===========================================================================
.. port_loads.rst : partition output drivers sized for the top's loads
.. ===========================================================================

=======================================================
Runs PL0 and PL1: partition outputs and the top's loads
=======================================================

1. Loads
========

The partition's outputs drive the strip's wiring up to the pair sums, the
ring node and the scan columns, and its constraints gave every output
20 fF. ``make port_loads`` reads the routed top of run W15 (release 1.3)
with sign-off's parasitics of the slow corner and lists, for each
partition output, the net's wire and pin capacitance at each of the four
instances. The flow's own extraction of the same top reads 4 to 13% lower
(11% on average).

The loads by port group are listed below. The range is over the bits of
the group, each at its worst instance (``u_ap0`` for 72 of the 117
outputs). The least instance of most bits sits under the pair sums and
sees under 10 fF.

==================  ====  ============  ========
Group               Bits  Worst, fF     Set, pF
==================  ====  ============  ========
``wsmp_data``       64    24 to 231     0.280
``wsmp_amplitude``  16    89 to 208     0.250
``wsmp_valid``      4     67 to 204     0.250
``wsmp_ontime``     4     25 to 204     0.245
``wsmp_weight``     8     182 to 199    0.240
``wsmp_erased``     4     71 to 150     0.180
``wsmp_active``     1     11            0.020
``ap_joined``       1     160           0.195
``ap_usable``       1     144           0.175
``mbist_fail``      1     33            0.040
``ring_out_data``   8     182 to 224    0.270
``ring_out_valid``  1     198           0.240
``scan_out``        4     21 to 65      0.080
==================  ====  ============  ========

Each bus is set to the worst load of its bits plus 20% for the next
layout, rounded up to 5 fF, and no output is set below the 20 fF that
sign-off's limits ask. A bus takes its worst bit because the top's
placement moves single bits. ``wsmp_data[63]`` sees at most 25 fF in W15,
and 171 fF and 207 fF in the final tops of PL0 and PL1 below.

2. Drivers
==========

``buffer_ports`` puts ``sg13g2_buf_1`` on every output. With the top's
loads in the constraints and no other change, the repair at placement
sized most of them up for the flow's slew limit of 0.55 ns (96
``sg13g2_buf_4``), but the repair at global routing, which sizes all cells
for slack and area, took them down again on paths that met. Its log gave
481 cells resized, 298 of them down, and the final partition kept 61
outputs on ``sg13g2_buf_1``.

The placement step now sizes each output's port buffer after
``repair_design``: the smallest of ``sg13g2_buf_1`` to ``sg13g2_buf_16``
whose edge at the pin stays under 0.25 ns at the set load, and then holds
it with ``set_dont_touch``. 0.25 ns lies between the median (0.16 ns) and
the 90th percentile (0.30 ns) of the input slews of the strip's own cells
in W15. By the slow Liberty tables, at 0.2 pF ``sg13g2_buf_1`` takes
0.99 ns with a 1.26 ns edge, ``sg13g2_buf_4`` 0.39 ns and
``sg13g2_buf_8`` 0.25 ns with a 0.17 ns edge.

A first run that gave synthesis the same loads grew the synthesized area
by 1,208 um2 and moved its latest path to ``ap_joined``, and the outline
that follows from that area grew to 648.00 x 1587.60 um. Synthesis now
reads ``synth.sdc``, which keeps 20 fF, because its logic drives the port
buffers and never the strip's wiring. Its netlist is then the one that the
unchanged flow synthesizes, bit for bit.

The timing views do not depend on the set loads: a slow view written from
PL1 with 20 fF on every output equals the one written with the top's
loads, since the output arcs are tables over the load.

3. Results
==========

PL0 is the tree as it stands (the folded status bits of release 1.3) built
from synthesis to the top's final database with the flow unchanged, and
PL1 the same with the loads and the sizing step, both at four threads with
detailed routing at its pinned eight. Sign-off ran its slack check on each
level, and its electrical and SDC checks as well on PL1 and on PL0's top,
all passing. The results are listed below, at the slow corner.

=============================================  ======================  ======================
Item                                           PL0                     PL1
=============================================  ======================  ======================
Partition output drivers                       106 ``buf_1``,          111 ``buf_8``,
                                               11 delay cells          4 ``buf_4``, 1 ``buf_2``,
                                                                       1 ``buf_1``
Partition area, final                          704,892 um2             708,245 um2
Partition outline                              646.56 x 1583.82 um     646.56 x 1583.82 um
Partition setup / hold, sign-off               +0.582 / +0.062 ns      +0.497 / +0.068 ns
Partition output setup, own constraints        +1.030 ns               +0.997 ns
Partition output setup, top's loads            +0.107 ns               +0.997 ns
Top setup / hold, sign-off                     +0.160 / +0.120 ns      +0.544 / +0.097 ns
Top, worst path from a partition output        +0.417 ns               +0.631 ns
Edge at the partition pins in the top          up to 1.29 ns           up to 0.28 ns
=============================================  ======================  ======================

PL0's own constraints give 20 fF on every output, so its figures under the
top's loads are those of the PL0 layout timed with PL1's constraints. Its
worst path is then the output ``wsmp_weight[0]`` on ``sg13g2_buf_1`` under
0.24 pF. The edges in PL1's top leave out ``mbist_fail`` and
``wsmp_active`` (up to 0.66 ns, section 4). In PL1 the partition's worst path is
``mbist_en`` into an SRAM's ``B_MEN``. The top's worst path from a
partition output is ``u_ap0/wsmp_data[33]`` into ``u_combiner.comb_data[53]``
in both runs. PL0's top was limited by ``scan_in[12]`` into ``u_ap3``
(+0.160 ns), a path that PL1's placement of the strip happened to
shorten, and PL1's by a path inside the ring controller.

To separate the drivers from the top's new placement, PL0's final top was
timed once with its own partition views and once with PL1's, on the same
wires (flow's extraction). The time gained at the pin of the worst
instance is listed below by group.

==================  =============  ==============
Group               Driver         Gained, ns
==================  =============  ==============
``wsmp_data``       ``buf_8``      1.05
``wsmp_amplitude``  ``buf_8``      0.96
``wsmp_weight``     ``buf_8``      1.14
``wsmp_erased``     ``buf_8``      0.68
``wsmp_valid``      ``buf_8``      0.56
``wsmp_ontime``     ``buf_8``      0.50
``ap_joined``       ``buf_8``      0.80
``ap_usable``       ``buf_8``      0.73
``ring_out_data``   ``buf_8``      1.28
``ring_out_valid``  ``buf_8``      0.89
``scan_out``        ``buf_4``      0.43
``wsmp_active``     ``buf_1``      0.17
``mbist_fail``      ``buf_2``      -0.12
==================  =============  ==============

On those wires the worst path from a partition output went from +0.483 to
+0.880 ns. ``mbist_fail`` and ``wsmp_active`` moved by the partition's new
placement of the logic behind them, not by their drivers.

4. Not checked
==============

Only the timing groups of sign-off ran on PL0 and PL1: their DRC, LVS,
antennas, power and the own checks were not run, and the ECO, hand-off
views and flat timing were not rebuilt. The loads come from W15's top and
were not read again from PL1's. Two single bits are sized below what
PL1's top puts on them: ``mbist_fail`` (set 40 fF, 181 fF in PL1) and
``wsmp_active`` (set 20 fF, 104 fF), whose paths hold over 1.7 ns of
slack at the top.

5. Release 1.4
==============

Release 1.4's combiner adds each lane's level from ``wsmp_amplitude``,
``wsmp_active`` and ``wsmp_erased``, and its top has a new placement, so
the loads were read again, from the routed top of run O6 (commit f4451f6,
the lane-level RTL) with sign-off's slow-corner parasitics of that
layout. The worst load of each group over its bits and instances, and the
load set with 20% added, are listed below.

==================  ====  ============  ========  ============
Group               Bits  Worst, fF     Set, pF   Set in 1.3
==================  ====  ============  ========  ============
``wsmp_amplitude``  16    242 to 430    0.520     0.250
``wsmp_weight``     8     133 to 381    0.460     0.240
``wsmp_erased``     4     187 to 282    0.340     0.180
``ap_usable``       1     276           0.335     0.175
``wsmp_data``       64    148 to 249    0.300     0.280
``ring_out_data``   8     203 to 242    0.295     0.270
``ap_joined``       1     229           0.280     0.195
``wsmp_ontime``     4     175 to 228    0.275     0.245
``ring_out_valid``  1     222           0.270     0.240
``wsmp_valid``      4     149 to 204    0.245     0.250
``mbist_fail``      1     201           0.245     0.040
``scan_out``        4     120 to 155    0.190     0.080
``wsmp_active``     1     86            0.105     0.020
==================  ====  ============  ========  ============

``mbist_fail`` and ``wsmp_active`` now carry their own loads (finding T9
of the design review). The port buffers became 87 ``sg13g2_buf_8``, 29
``buf_16`` and one ``buf_4``, and with them the partition's final
utilization rose from 63.6% to 64.0% (run O7), so its outline now allows
11.5% for tree, repair and drivers (outline record, section 9). In the
release layouts (W16) the top's sign-off setup slack is +0.276 ns and the
partition's +0.363 ns. Read back from the release top (O9, the layout of
W16) with the flow's extraction, which reads 4 to 13% below sign-off's,
every group stays under its setting except two single bits:
``wsmp_active`` at 296 fF (2.8 times its 105 fF) and ``mbist_fail`` at
290 fF (1.18 times), whose loads moved with the strip's new placement as
those of release 1.3 did. Sign-off times the top with the partition's
views and the real wires, and its electrical limits and setup hold on
both, so they stay as set. A floor for
single bits at the worst bus load (finding T9's proposal) would end the
chase, and is left for the next release.
