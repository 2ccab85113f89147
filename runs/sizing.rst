.. ===========================================================================
.. sizing.rst : lane count, cell counts and die outline
.. ===========================================================================

==================================
Runs S1 to S3 and P2: sizing
==================================

1. Lane count
=============

The first synthesis of each level (S1) was run at four lanes, the planned
count. The table below compares the counts with the estimates.

===========  ==========  ============  ==========================
Level        Estimate    S1 (4 lanes)  S3 (4 lanes, after fixes)
===========  ==========  ============  ==========================
dc_aperture  28,000      24,390        23,376
maar_dc      20,000      13,225        13,939
===========  ==========  ============  ==========================

A partition at three lanes would lose one of four Farrow interpolators and
weighting multipliers, about a fifth of its logic, and fall near 19,000
cells. Four lanes therefore come nearest 28,000, and ``LANES`` stays at 4.
The line rate is then 520 Mb/s.

2. Outline
==========

The partition's core is sized from the synthesized cell area (S3), the scan
flops that replace its registers, and 15% for the clock tree and repair, at
63% utilization of the area left by the SRAMs and their halos. The top's
strip is sized the same way at 68%. The figures are listed below.

=========================================  ======================
Item                                       Value
=========================================  ======================
Partition standard-cell area (S3)          330,901 um2
Scan flop growth                           55,042 um2
With 15% for tree and repair               443,834 um2
Free area needed at 63%                    704,499 um2
SRAMs with halos                           320,892 um2
Partition outline                          645.12 x 1610.28 um
Top cell area with scan and 15%            244,326 um2
Strip area needed at 68%                   359,303 um2
Channels                                   10.08 um (21 sites)
Die (exact 3:2)                            2629.92 x 1753.28 um
Die area                                   4.611 mm2 (limit 7.0)
=========================================  ======================

The row of four partitions with its channels and margins sets the die
width, and the 3:2 ratio then leaves a strip of 143 um, with 376,079 um2
against the 359,303 um2 needed.
