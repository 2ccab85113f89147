.. ===========================================================================
.. flat_hold.rst : hold margin of the ADC input registers in flat timing
.. ===========================================================================

===============================================
Flat hold on the ADC input registers
===============================================

1. Miss
=======

Flat timing of the release layouts (run FL7, ``make flat`` on W7) passed
with a hold margin of +0.005 ns at the fast corner, the thinnest of the
block. The five worst endpoints of ``clk`` were all ADC input registers of
``u_ap3``:

::

    u_ap3/adc_data_q[39]$_DFF_PN0_/D (sg13g2_sdfrbp_1)    0.91    0.91    0.00 (MET)
    u_ap3/adc_data_q[37]$_DFF_PN0_/D (sg13g2_sdfrbp_1)    0.91    0.92    0.01 (MET)
    u_ap3/adc_data_q[25]$_DFF_PN0_/D (sg13g2_sdfrbp_1)    0.91    0.92    0.01 (MET)

2. Cause
========

An ADC port's earliest arrival is its minimum input delay of 0.0 ns,
counted from the mean clock arrival at the registers (0.943 ns in FL7 at
the fast corner). Between the die's pin and the register there is only the
port buffer in the band and a few tens of micrometres of wire. The
register's own clock arrives later than the mean, because the partitions'
ADC registers sit at the far south end of each partition's tree and
``u_ap3`` is the last partition on the top's trunk, so the hold
requirement (its clock arrival plus the hold time) nearly meets the
data. The partition's own run, which counts the same budget from its own
mean, sees +0.050 ns. The clock arrivals of the individual registers were
not listed from FL7.

3. Fix
======

The band's port buffers became ``sg13g2_dlygate4sd1_1`` (commit 75e2cbf).
By the Liberty tables at a small load it is 0.043 ns slower than
``sg13g2_buf_1`` at the fast corner and 0.107 ns slower at the slow corner.
The ADC paths hold more than 3 ns of setup margin, so the slower cell costs
no setup that binds: the worst setup paths lie inside the partitions.

4. Results
==========

The figures are listed below. G1 is the W7 design with the partition's
Metal5 ties and the delay cells, in its own build folder.

=================================  ==================  ==================
Item                               FL7 (W7)            G1
=================================  ==================  ==================
Flat hold, fast corner             +0.005 ns (u_ap3)   +0.027 ns (u_ap2)
Flat setup, slow corner            +0.338 ns           +0.278 ns
Worst hold endpoints               ADC registers       ADC registers
=================================  ==================  ==================

The setup figure moved with the partition's new layout, not with the ADC
paths. The ADC registers remain the thinnest hold endpoints. The release
run W10 reads +0.059 ns of flat hold at the fast corner (FL10).

The delay cells are 3.84 um wide against 1.92 um for the buffer, and at
the 4.80 um pitch of the partition pins they stand two sites apart. Their
wells reach past their outlines, and the band is kept free of fill, so
W10's top failed DRC with 152 NW.b markers (NWell space below 0.62 um) in
those gaps. A scratch build that abuts a buffer which would leave a gap
of less than three sites (at most 0.96 um from its pin) had gaps of 0,
1.44 and 1.92 um only, but its top came out at 66.7% of the strip, outside
a point of 68%, and its DRC run had not ended when this was written. It is
not committed, and the DRC miss stays open.

5. Fill in the band
===================

W10's top failed DRC on 152 NW.b markers, one in each 0.96 um gap between
two delay cells of the band. Every cell of the kit draws its N-well 0.24 um
past its outline, so such a gap leaves 0.48 um of well space, while the 24
gaps of 1.44 um leave 0.96 um and pass. The blockages that keep repair
cells out of the band also kept the fill out of it.

The top's ECO now fills every free site of the band's rows with fill cells
after its last repair and detailed route (commit e8bb283), marks them
LOCKED so that a later ECO's fill removal leaves them, and then removes the
band's blockages, which would otherwise lie over the fill and fail the
placement check. On W10's routed layout 679 fill cells went into 181 gaps,
and the band row's N-well became one shape across the die. The final DEF
differed from W10's only in those cells and blockages. Sourcing the fill
before the ECO's repair instead changed the state that the repair started
from (126 violating endpoints against 206), so it stands at the end.

The figures are listed below. The band fill column is the layout of W10
with the fill added, whose sign-off DRC run finished the N-well deck and
was stopped in the main deck; W12 is the release run of 1.2, on a new
layout.

=============================  ===============  ===============  ===============
Item                           W10              Band fill        W12
=============================  ===============  ===============  ===============
NW.b markers                   152              0 (N-well deck)  0, DRC passes
Sign-off setup slack           +0.063 ns        +0.063 ns        +0.162 ns
Sign-off hold slack            +0.105 ns        +0.105 ns        +0.103 ns
Flat hold, fast corner         +0.059 ns        +0.059 ns        +0.064 ns
Strip utilization, 6_final     67.1%            67.1%            68.2%
=============================  ===============  ===============  ===============

The strip check counts every cell on the die except fill, the band's 180
delay cells (2,613 um2) among them, against the area of the strip above
the partitions alone (546,339 um2 in W10), so the band's arrangement enters
neither term directly. The scratch build that abutted the buffers read
66.7% because its placement started from other fixed cells and blockages:
only 406 of 26,420 cells stood in the same place (median shift 10.4 um),
and its repairs and tree came out 2,199 um2 smaller, all of it in the
strip's logic. The unchanged flow with another placement seed read 65.5%,
so placement alone moves the strip by up to 1.6 points.
