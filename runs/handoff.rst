.. ===========================================================================
.. handoff.rst : hand-off views and the top's Liberty view
.. ===========================================================================

=================================================
Run HO1: hand-off views and the top's timing view
=================================================

1. Views
========

``make handoff`` writes the views of both levels into
``build/handoff/<level>/`` and then checks them. HO1 built them from an
empty build folder on the layout of commit 28f54d7, in 4.2 minutes at four
threads. The views alone, once both levels stand at GDS, take 1.1 minutes.

The files of each level are listed below with their sizes in that run.

=========================  ==============  ===========  ==========================
File                       dc_aperture     maar_dc      Written from
=========================  ==============  ===========  ==========================
``<level>.gds``            34.6 MB         69.8 MB      the level's final GDS
``<level>.lef``            114 kB          125 kB       final database, slow
``<level>.v``              4.5 MB          8.9 MB       final database
``<level>_slow.lib``       918 kB          880 kB       one session a corner
``<level>_typ.lib``        941 kB          883 kB       one session a corner
``<level>_fast.lib``       929 kB          882 kB       one session a corner
``<level>_<corner>.spef``  38.2 MB each    31.5 MB      one session a corner
``<level>_func.sdc``       113 kB          121 kB       extracted final database
``<level>_shift.sdc``      118 kB          119 kB       extracted final database
``<level>_mbist.sdc``      113 kB          121 kB       extracted final database
=========================  ==============  ===========  ==========================

The partition's files are the views that the top was built on. The top's
GDS holds the four partitions and the SRAMs, and its netlist holds the
``dc_aperture`` module ahead of ``maar_dc``. Its SPEF holds the top's own
nets, so a flat timing run reads the partition's SPEF under each of
``u_ap0`` to ``u_ap3`` as well.

2. Top as one block
===================

The top's Liberty view is written from both netlists with their SPEF, one
corner in each session, so every path from a port into a partition is
timed on the partition's own cells. It is written in the functional mode
from ``constraints/maar_dc/views.sdc``, without the driving cells. In that
session the top times at +0.28 ns of setup and +0.21 ns of hold at the
slow corner, and +2.89 and +0.07 ns at the fast one.

The abstract is written from the final database with every used layer
blocked, and the obstructions are cut back to the outline, because the
clock pin's shape straddles the west edge. The abstract writer gives each
signal pin the antenna gate and diffusion areas of the cells and partition
pins on its net. A scratch script compared them once with the sums over
each net's cells in the final database: all 256 signal pins of the top and
all 273 of the partition were equal. That comparison is not part of the
target, which only requires the values to be present.

The kit's extraction rules describe one process corner, so the three SPEF
files of a level carry the same parasitics. The top's total is 265.71 pF on
23,275 nets at every corner, with no net differing by more than 3 ppm.

Each mode's SDC is read on the extracted final database, where the budget
helper chooses the register nearest the mean clock arrival, and written as
one plain file. Read back on the same database, each written file gives the
slack of its source, as the table below shows. Written on estimated wires
instead, the partition's functional file named another register and timed
32 ps worse.

===========  =====  ===========  ===========
Level        Mode   Setup ns     Hold ns
===========  =====  ===========  ===========
dc_aperture  func   +0.2633      +0.2143
dc_aperture  shift  +15.7514     +0.2143
dc_aperture  mbist  +0.2633      +0.2143
maar_dc      func   +0.4391      +0.3260
maar_dc      shift  +23.4718     +0.1738
maar_dc      mbist  +0.4391      +0.3260
===========  =====  ===========  ===========

3. Liberty view against flat timing
===================================

``make handoff-timing`` times the top's ports in the functional mode at the
slow and fast corners twice. The flat session reads the hand-off netlist
with the top's and the partitions' SPEF, as the flat timing script does.
The other reads the top's Liberty view inside a wrapper with the same ports.
Both read ``constraints/maar_dc/func.sdc``. The view has no registers from
which to take a mean clock arrival, so in both sessions the port delays
count from the clock edge at ``clk``. The slacks therefore differ from
sign-off's, and the negative hold at the inputs is the clock latency that
the project's budgets normally absorb.

The worst slack of each port group is compared below. The differences are
the largest over the group's ports.

==============  =====  ===========  ========  ===========  ========
Group           Ports  Setup, slow  Diff      Setup, fast  Diff
==============  =====  ===========  ========  ===========  ========
``adc*_data``   160    +4.632       0.001     +4.327       0.000
``frm_data``    16     +1.344       0.002     +3.007       0.001
``ring_out_*``  9      +19.310      0.004     +22.514      0.001
``scan_out``    16     -0.178       0.007     +3.125       0.001
``scan_in``     16     +2.394       1.179     +4.422       0.524
``rst_n``       1      +6.926       1.906     +7.378       0.867
``ring_rst_n``  1      +6.789       1.143     +7.333       0.476
==============  =====  ===========  ========  ===========  ========

Of the 253 ports with a setup path, 247 agree within 12 ps at both
corners, and hold agrees within 10 ps at every port. Three ports are held
constant in this mode and have no path in either session.

The six ports that differ by more are ``rst_n``, ``ring_rst_n`` and
``scan_in[0]``, ``[4]``, ``[8]`` and ``[12]``. Their paths are bounded by
``set_max_delay -ignore_clock_latency``: the resets to keep their wiring
short, and these four scan inputs because they enter chains that start on
ring-clock flops. The view folds the capture clock's latency into its setup
arc, so the exception cannot take it out again, and the view reads each of
these paths later by that latency (about 1.9 ns for ``clk`` and 1.1 ns for
``ring_clk`` at the slow corner). For ``scan_in[8]`` the flat path ends
first below and the view's second.

::

       0.01    4.96 ^ u_ap2/u_ring_node.frame[3][2]$_DFFE_PP_/SCD (sg13g2_sdfrbp_1)
               4.96   data arrival time
       7.69    7.69   max_delay
      -0.33    7.36   library setup time
               2.39   slack (MET)

       0.00    2.01 ^ u_maar_dc/scan_in[8] (maar_dc)
               2.01   data arrival time
       7.69    7.69   max_delay
      -2.11    5.58   library setup time
               3.57   slack (MET)

The view is thus optimistic on these six paths. None of them carries data
at speed in the functional mode, since the resets are released through
synchronizers and the scan inputs move only in shift, but a chip-level
check of the reset wiring must use the flat figures.

4. Check
========

The target fails unless every one of the 24 files exists and is not empty,
and every signal pin of both abstracts carries an antenna area. An input
that reaches no gate passes on its diode's diffusion area. The first
version asked for gate area on every input and failed on the partition's
``test_mode``, which reaches only its antenna diode. On HO1 it gives
``PASS handoff: 24 files, 533 signal pins with antenna areas``.

To see it fail, ``maar_dc_typ.lib`` was emptied and the antenna lines were
removed from ``maar_dc.lef``, as an abstract writer without antenna values
would leave it. The target then stopped with exit 2.

::

    FAIL handoff: build/handoff/maar_dc/maar_dc.lef: input adc0_data[0] has no ANTENNAGATEAREA or ANTENNADIFFAREA
    FAIL handoff: build/handoff/maar_dc/maar_dc_typ.lib is empty
    FAIL handoff: 259 problems in 24 files

5. Release 1.2 layouts
======================

``make handoff-timing`` was run again on the layouts of release 1.2 (run
W12, commit 2ce29a0), with the same sessions as section 3. ``make handoff``
gives ``PASS handoff: 24 files, 540 signal pins with antenna areas``. The
worst slack of each port group is compared below.

==============  =====  ===========  ========  ===========  ========
Group           Ports  Setup, slow  Diff      Setup, fast  Diff
==============  =====  ===========  ========  ===========  ========
``adc*_data``   160    +4.569       0.001     +4.310       0.000
``frm_data``    16     +1.187       0.002     +2.944       0.001
``ring_out_*``  9      +19.439      0.005     +22.552      0.001
``scan_out``    16     -0.858       0.007     +2.855       0.002
``scan_in``     16     +2.815       1.118     +4.589       0.463
``rst_n``       1      +6.895       2.010     +7.363       0.913
``ring_rst_n``  1      +6.889       1.024     +7.371       0.443
==============  =====  ===========  ========  ===========  ========

Of the 256 ports, none is timed in one view only, and the same six ports
differ by more than 40 ps, for the reason given in section 3. Every other
port agrees within 7 ps of setup and 31 ps of hold at both corners.
``scan_out`` reads -0.858 ns at the slow corner in both sessions, against
-0.178 ns in section 3. Both sessions count the port delays from the clock
edge and not from the mean clock arrival. Sign-off, which counts the
budgets from the mean arrival, reads its worst output, ``scan_out[11]``
from a framer FIFO entry, at +1.208 ns in the functional mode. Section 7
traces the difference. The negative hold at the inputs is again the clock
latency that the budgets absorb.

6. Release 1.3 layouts
======================

``make handoff`` and ``make handoff-timing`` were run on the ECO's
databases of release 1.3 (run W15, commit ae7a644), with the checks'
variables pointing at the ECO build. ``make handoff`` gives ``PASS
handoff: 24 files, 540 signal pins with antenna areas``, as in W12, since
the partition keeps its ports. The worst slack of each port group is
compared below.

==============  =====  ===========  ========  ===========  ========
Group           Ports  Setup, slow  Diff      Setup, fast  Diff
==============  =====  ===========  ========  ===========  ========
``adc*_data``   160    +4.570       0.001     +4.311       0.000
``frm_data``    16     +1.187       0.002     +2.944       0.001
``ring_out_*``  9      +19.448      0.005     +22.556      0.001
``scan_out``    16     -0.837       0.007     +2.863       0.002
``scan_in``     16     +2.814       1.122     +4.588       0.465
``rst_n``       1      +6.531       2.012     +7.214       0.914
``ring_rst_n``  1      +6.889       1.024     +7.371       0.443
==============  =====  ===========  ========  ===========  ========

None of the 256 ports is timed in one view only, and the same six ports
differ by more than 40 ps as in section 5. The other groups move by at
most 0.03 ns against W12, ``scan_out`` included, whose -0.837 ns at the
slow corner section 7 traces.
``rst_n`` reads 0.36 ns less setup at the slow corner in both sessions.

7. The scan_out figure
======================

The worst ``scan_out`` path lies in the top alone. Chain 11 passes chain 3
of ``u_ap2`` and then column 11 of the strip, since the top's flops are
stitched in sixteen columns by x, and it ends on
``u_framer_link.g_entry[26].stored[8]`` at x = 2,313 um in the framer link.
The ``scan_out`` pins all lie on the west edge, so its last flop drives a
line of 2,431 um (Manhattan) through nine ``sg13g2_buf_1``: the port
buffer and eight that the repairs inserted for slew and timing, none of
them sized up since the path meets its budget. Chains 10 to 15 all end at
the east end of the strip, 2.4 to 2.7 mm from their pins.

``make handoff-timing`` reads ``constraints/maar_dc/func.sdc``, so the path
is timed in the functional mode on ``clk`` at 7.692 ns, with
``test_mode`` and ``scan_en`` held at 0 and the 1.9 ns output budget that
the top gives its scan and MBIST pins in that mode and in mbist. The
tester reads ``scan_out`` only in shift, where the budget is 10 ns at
40 ns and sign-off reads +25.441 ns on this path (W15). The budget was
left as it is.

Both sessions count from the clock edge because ``port_timing.tcl`` reads
the constraints with ``clock_tree_built`` at 0: the Liberty view has no
register whose arrival the budget helper could take, so the output delay
counts from ``clk`` at the pin, and the flat session does the same to be
compared with it. The launch flop's whole insertion is then charged
against the budget, and the capture side gets none. The budgets count from
the mean arrival (specification, section 10.5), which the chip's clock
plan must match (integration notes, section 3). The edge figure is
therefore the budget's slack less the mean arrival, and it is no
violation.

The layouts were timed again as the flat session times them, once from
the edge and once from the mean arrival, with the path's parts listed
below. The 1.0 and HO1 layouts were rebuilt from clean exports of their
commits with the present tools: the HO1 rebuild reads -0.178 ns on its
die of 2855.04 x 1903.36 um as in section 3, and the 1.0 rebuild has
W7's die of 2657.28 x 1771.52 um. 1.2 is the release layout that W15
rebuilds before its ECO.

=====================  ============  ============  ============  ============
Item                   HO1, 28f54d7  1.0, c387a49  1.2, 2ce29a0  1.3, ae7a644
=====================  ============  ============  ============  ============
Worst port             ``[15]``      ``[15]``      ``[11]``      ``[11]``
Framer entry, bit      22, 8         29, 6         26, 8         26, 8
Line to the pin        2,851 um      2,721 um      2,431 um      2,431 um
Cells on the line      6             6             9             9
Clock at the flop      2.182 ns      2.052 ns      2.306 ns      2.306 ns
Clock to output        0.356 ns      0.521 ns      0.354 ns      0.355 ns
Flop to pin            3.182 ns      3.663 ns      3.740 ns      3.718 ns
Slack from the edge    -0.178 ns     -0.694 ns     -0.858 ns     -0.837 ns
Mean arrival           2.036 ns      1.763 ns      2.031 ns      2.032 ns
Slack from the mean    +1.858 ns     +1.069 ns     +1.173 ns     +1.195 ns
=====================  ============  ============  ============  ============

The -0.178 ns of section 3 is not the figure of 1.0. HO1 ran on the
layout of commit 28f54d7, before the partitions were sized at 63% and the
strip at 68% (commit 6a43aea), and 1.0 itself reads -0.694 ns. The
smaller, fuller strip cost the path 0.48 ns on its line, although the
line grew shorter, and 0.17 ns in the flop's clock to output. From 1.0 to
1.2 the edge figure lost another 0.16 ns while the budget's slack gained
0.10 ns: the mean arrival rose by 0.27 ns, as the flat insertion did
(1.819 to 2.116 ns in FL7, 2.106 to 2.359 ns in W15), and only the edge
count pays for it. Sign-off reads +1.208 ns on 1.2 and +1.233 ns on 1.3
with its own extraction.

8. Not checked
==============

The Liberty views model the functional mode only, and the typical corner,
shift and MBIST were not compared with flat timing. No chip-level route,
DRC or LVS was run on the abstract or the GDS in this run. The Liberty
views give the cell area (5,088,231 um2 for the top) rather than the
outline's 5,434,205 um2. The timing model leaves out the exceptions that
name a ``-to`` object, here the bounds between the two clocks, and may be
the tighter for it on paths inside the block. The mode SDC files name
registers inside the level as budget references, so they serve timing on
the netlist and SPEF, not on the Liberty view.
