.. ===========================================================================
.. spares.rst : spare cells of release 1.4
.. ===========================================================================

==========================
Run SP1: spare-cell groups
==========================

1. Placement
============

Run SP1 built both levels with the spare groups of the specification,
section 7.4, on the release 1.3 sources with the sized partition outputs
(commit fbac2de's flow). The groups are created after scan stitching,
fixed, and the gates and tie cells are held dont_touch. Every group
survived repair, the clock tree, fill and the final step, and routing
ended without violations at both levels.

The spare figures are listed below.

=========  ======  ===========  =====  =========  ==========  ===========
Level      Groups  With a flop  Cells  Area, um2  Share       Reach, um
=========  ======  ===========  =====  =========  ==========  ===========
Partition  53      30           537    6,613      1.48%       95.3 / 146.4
Top        36      23           370    4,692      1.43%       89.6 / 151.3
=========  ======  ===========  =====  =========  ==========  ===========

Reach is the largest distance from a placed cell's centre to the nearest
spare gate of a kind (worst kind) and to the nearest spare flop. The top
measures only the strip; 180 port buffers in the band and two clock-trunk
buffers lie outside it.

2. Outline
==========

Without spares, the current sources left the strip at 66.6% after global
routing and 66.7% final, against 68% within a point, because the top's
growth came to about 12% and its derivation carries 14%. The top's
derivation now counts a spare share of 1.4%, which widens the die from
4.728 to 4.740 mm2 and brings the strip to 67.4% and 67.5%. The partition
stays at 646.56 x 1583.82 um and rises from 62.6% to 63.6%. A spare share
counted in the partition's derivation as well grew it to 650.40 x
1591.38 um and the die to 4.760 mm2, but the top's global route then
ended one edge beyond its tracks, and it was not taken.

3. Checks
=========

``make spare_check`` passed on both final layouts: every group holds the
full mix, 945 partition inputs are tied (30 of 30 flop resets held
inactive, no tie cell with more than eight loads), 431 outputs are open,
and the chains hold 2,878 flops in the partition and 1,624 at the top with
no spare among them. ``make spare_check_bad`` removed group 20 at (321.6,
793.8) um from a copy of the partition and the check failed on the reach
alone (gates 113.9 to 117.6 um, flop 169.5 um). Equivalence of both
levels, the scan shift, the four-state netlist runs and the MBIST netlist
run passed, as did signoff's layout items at both levels. No change was
made on the spares yet, and the ECO flow was not run with them.
