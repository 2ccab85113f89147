.. ===========================================================================
.. current_density.rst : partition rail current above the SRAM column
.. ===========================================================================

===================================================
Current density in the partition: third attempt
===================================================

1. Miss
=======

Release run W7 read 71.9% of the DC limit (at 125 C, 1.25 times the
workload's power) on a 0.44 um Metal1 VDD rail of the partition at
y = 517.86 um, between the rail stacks at x = 405 and 445 um, against the
specification's 70%. The two layouts tried before moved SRAM 1's clock
buffers between a supply finger and a rail, and the item stayed open.

2. Cause
========

The rail lies in the capture band above SRAM 1. Rows there are cut by the
SRAM's halo, so in the 56 um between SRAM 1 and SRAM 2 only the band's
rails (517.86 and 525.42 um for VDD) cross from the straps over the SRAM
column into the logic. The cells that the rail feeds between the two
stacks draw 65 uW, 0.068 mA at 1.25 times the power, which is less than
half of the current that was read.

The signoff command's parasitic resistances and the W7 layout were read
into scratch analyses of the VDD grid, each with some instance powers set
to zero (workload power, 1 times). The current in the worst rail piece is
listed below.

==========================================================  =============
Powers applied                                              Worst piece
==========================================================  =============
All (reproduces W7)                                         0.126 mA
Only cells within 45 um of the piece                        0.013 mA
Only the clock-tree and SRAM clock buffers                  0.044 mA
Only the three SRAMs                                        0.130 mA
All but the SRAMs                                           0.257 mA
All but the SRAM clock buffers (one a clock pin)             0.121 mA
==========================================================  =============

The rail carries current between straps, not to its own cells. The
straps over the SRAM column also carry the SRAMs' 17 mW and sag further
than their neighbours, and the SRAMs' Metal5 mesh ends at the column's
edge, so the band's rails are the only link between the two groups of
straps at that height. A Metal1 to TopMetal1 stack has 21 ohm (four
4-cut via levels at 20 ohm a cut, and TopVia1), and 40 um of the rail 12
ohm, so the difference spreads along several stacks and rail pieces.
Spreading the clock buffers, as in the two earlier layouts, cannot help
much: they set 4% of the piece's current. The SRAMs' BIST clock pins,
tied to ``clk``, draw at most 0.76 pJ a rising edge with BIST disabled
(the SRAM's Liberty), about 0.1 mW an SRAM port, so gating them would cut
the SRAMs' power by less than 3%, and they were left as they are.

3. Fix
======

A VDD and a VSS tie on Metal5, 3 um wide, cross the partition in the halo
above each SRAM, 5 um or more above its edge, and join every strap of
their net there with the cut arrays of the SRAM mesh. Each tie lies on a
rail of its own net, so the rail stacks beneath it in the logic meet no
shape of the other net. The grid generator's channel repair fails on a
single strap (PDN-0179), so the ties are drawn after it by the flow's own
script. The difference between the strap groups now flows on Metal5.

4. Results
==========

Run G1 is the W7 partition layout rebuilt with the ties (commit a34e95a,
its own build folder), checked by ``signoff run signoff/dc_aperture.toml
--only ir`` and the worst pieces read from its current files at 1.25
times the power. The Metal1 pieces off the rails (cell pin shapes) are
counted against the 0.26 um limit, which is the worst case. The figures
are listed below.

=================================  ==============  ==============
Item                               W7              G1
=================================  ==============  ==============
VDD Metal1 rail, worst             71.9%           47.5%
VDD Metal1 off the rails, worst    60.0%           65.1%
VSS Metal1 rail, worst             30.2%           35.0%
VSS Metal1 off the rails, worst    51.2%           59.2%
IR drop VDD / VSS                  0.602/0.539%    0.58/0.53%
Flow slack, slow setup, fast hold  +0.338/+0.058   +0.278/+0.064
=================================  ==============  ==============

The release run W10 (``make current_density`` on its sign-off runs) reads
65.2% at worst in the partition, a 0.26 um Metal1 VDD finger at (369.02,
820.51), with the W7 rail at 44.8%, and 62.9% at worst in the top, so both
levels pass.
