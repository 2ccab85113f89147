.. ===========================================================================
.. integration.rst : notes for placing Maar-DC in the chip
.. ===========================================================================

==========================
Maar-DC integration notes
==========================

1. Block
========

``maar_dc`` is delivered as one hard block of 2711.04 x 1807.36 um
(4.900 mm2). It is placed with its south edge facing the four optical front
ends, its east edge facing the PAM4 framer and its north edge facing the
chip's core supply pads. The four ``dc_aperture`` partitions inside it need
no handling by the chip. The outline, pins, taps, clock, supply and scan
figures in these notes are those of release 1.11's run W38 (``make
signoff`` on a clean checkout of commit be96784), and the others those of
the release run W16 of release 1.4 (commit ef95475), unless a figure names
another run.

Release 1.11 (commit be96784, run W38) has new layouts of both
levels, from a change of the partition's estimator and of the top's choice
of the reference. Its register map, modes and port budgets are those of
release 1.4, and the top's TopMetal2 supply buses stand 5.0 um apart as in
release 1.10 (section 5). The partition came out one site narrower, so
the block is 0.96 um narrower and 0.64 um lower than in releases 1.4 to
1.10, and its taps and pins have moved (sections 2 and 5). The chip must
take them from release 1.11's LEF. Release 1.6 changed the
entry into reset, the slicer's gain loop and the reference's handover (the
release notes, section 6), and three changes of behaviour in releases 1.8,
1.9 and 1.11 concern the chip:

* At zero frequency offset a change of reference loses and doubles no
  symbol, whatever whole or fractional offset the new reference takes
  over at and wherever the NCO's phase stands. The new reference's
  offset returns to zero at once where that moves the symbol timing
  late, and early only as far as the NCO's phase leaves room, so changes
  of reference in any order keep every tracker within the apertures' own
  skews (specification, section 3.6).
* While no joined aperture carries a level, the apertures are ordered by
  their clarity, each one's own signal against its own noise, measured
  from its samples whatever the decisions: the mean magnitude over the
  mean distance from the aperture's own PAM4 levels. The reference gives
  way to the clearest other usable aperture where that one's clarity has
  been two steps of its quarter-octave code or more above its own for
  8,193 edges in which no aperture joined against its decisions, or for
  257 edges where that aperture's light, the mean magnitude of its
  samples, is also over four times its own. A first reference whose
  decisions the others cannot join against thus gives way at any noise
  at which they join on their own, also where it carries the same signal
  as they do under more noise, and the clearer apertures then carry the
  decisions; a lone lit aperture keeps the decisions against apertures
  without signal at any noise, and carries them with its own signal's
  errors (specification, section 5.1).

2. Pins
=======

The pins are listed below with their edge, layer and port budget. Widths and
functions are given in the interface specification, section 1, and exact
shapes in the block's LEF. Positions run along the edge from the south-west
corner. Budgets count from the mean arrival of ``clk`` at the block's
registers, and every minimum delay is 0. Signal pins on the south and north
edges are 0.2 x 0.72 um on Metal4, and on the west and east edges
0.72 x 0.2 um on Metal3.

=====================================  ===  =====  ======================  ===========  ======
Pins                                   Dir  Edge   Position (um)           Func, mbist  Shift
=====================================  ===  =====  ======================  ===========  ======
``clk``                                in   west   y 8.40                  clock        clock
``adc0_*``                             in   south  x 447.84 to 674.88      3.5 ns       10 ns
``adc1_*``                             in   south  x 1117.92 to 1344.96    3.5 ns       10 ns
``adc2_*``                             in   south  x 1788.00 to 2015.04    3.5 ns       10 ns
``adc3_*``                             in   south  x 2458.08 to 2685.12    3.5 ns       10 ns
``frm_valid``, ``frm_data``            out  east   y 1694.70 to 1755.18    3.1 ns       10 ns
``frm_ready``                          in   east   y 1716.54               3.1 ns       10 ns
``ring_clk``                           in   north  x 803.04                clock        unused
``ring_rst_n``                         in   north  x 804.00                async        unused
``ring_in_valid``, ``ring_in_data``    in   north  x 407.52 to 415.20      25 ns        10 ns
``ring_out_valid``, ``ring_out_data``  out  north  x 804.96 to 812.64      25 ns        10 ns
``rst_n``                              in   west   y 1797.18               async        10 ns
``mbist_mode``                         in   west   y 1635.90               static       held 0
``mbist_start``                        in   west   y 1636.74               1.9 ns       10 ns
``mbist_done``, ``mbist_fail``         out  west   y 1690.50, 1681.26      1.9 ns       10 ns
``test_mode``                          in   west   y 1709.82               held 0       held 1
``scan_en``                            in   west   y 1717.38               held 0       10 ns
``scan_in``                            in   west   y 1637.58 to 1650.18    1.9 ns       10 ns
``scan_out``                           out  west   y 1651.02 to 1663.62    1.9 ns       10 ns
VDD, VSS taps                               north  section 5
=====================================  ===  =====  ======================  ===========  ======

Each ADC bus lies in lane order below its partition, aperture 0 at the
west. The ``frm_data`` bits along the east edge, the ``ring_in_data``
bits along the north edge and the ``scan_in`` and ``scan_out`` bits along
the west edge are not in index order, so each pin must be taken from the
LEF by name. The ring budgets count from ``ring_clk`` at its own
registers. The asynchronous resets are bounded to one core period up to
their synchronizers. In shift mode every data pin has a tester budget of a
quarter of the 40 ns period on ``clk``.

The framer must assume the following of the east-edge link:

* ``frm_valid`` and ``frm_data`` come from registers next to the east pins
  and settle 3.1 ns before the next clock edge at the block's registers.
* ``frm_ready`` is not registered in the block. It drives the output
  register's load and the FIFO pop directly, so its 3.1 ns budget covers
  the framer's clock to output and the wire to the east pin.
* A beat moves in each cycle in which ``frm_valid`` and ``frm_ready`` are
  both high. The first soft symbol is in ``frm_data[7:0]``.
* At zero frequency offset the block offers one beat in every cycle
  (520 Mb/s). The framer may hold ``frm_ready`` low for at most 32 beats in
  total before beats are dropped, so it must take a beat in each cycle on
  average. Dropped beats are counted in ``OVF_COUNT``.
* No beats are offered while no aperture is usable.
* ``frm_valid`` and ``frm_data`` change only on ``clk`` edges, at a core
  reset too. ``frm_valid`` falls on the second ``clk`` edge after ``rst_n``
  falls, or on the third where ``rst_n`` falls within the setup and hold
  window of an edge. Up to that edge beats move as usual, so a beat on
  offer at that edge moves where ``frm_ready`` is high and is withdrawn
  where it is low.

3. Clock
========

``clk`` enters on the west edge 8.40 um above the south-west corner, from
the front end's divider. Inside the block its insertion delay is at most
5.1 ns and its skew at most 0.7 ns over every register of both levels. The
figures measured flat across the hierarchy (``make flat`` within W38)
are listed below.

======  ======  =========  ==================  ==========  ========
Mode    Corner  Registers  Insertion           Mean        Skew
======  ======  =========  ==================  ==========  ========
func    slow    12,596     2.012 to 2.315 ns   2.100 ns    0.303 ns
func    fast    12,596     0.927 to 1.057 ns   0.993 ns    0.130 ns
shift   slow    12,877     2.012 to 2.315 ns   2.103 ns    0.303 ns
shift   fast    12,877     0.927 to 1.066 ns   0.994 ns    0.138 ns
mbist   slow    12,596     2.012 to 2.315 ns   2.100 ns    0.303 ns
mbist   fast    12,596     0.927 to 1.057 ns   0.993 ns    0.130 ns
======  ======  =========  ==================  ==========  ========

The mbist mode has the func mode's figures. In the shift mode the ring
domain's 281 registers run on ``clk`` as well. The port budgets count
from the mean arrival, which W38 gives as 2.100 ns at the slow corner and
0.993 ns at the fast corner in the func mode.

The framer samples the east-edge outputs and drives ``frm_ready`` on its
own tree, and the front ends launch the ADC buses on theirs. The chip's
clock plan must therefore bring ``clk`` to the block's pin earlier than to
the framer's and the front ends' registers by the block's mean insertion,
so that both sides see the same edge. Any difference between the two
arrivals, at either corner, comes out of the 3.1 ns and 3.5 ns budgets.

``ring_clk`` (20 MHz) has no insertion target, because the ring ports carry
25 ns budgets. It is not used in test mode, where the ring domain runs on
``clk``.

4. Modes
========

The block has three modes, selected by static pins as listed below. Other
combinations are not supported.

========  =============  ===========  ==============  ================
Mode      ``test_mode``  ``scan_en``  ``mbist_mode``  ``clk`` period
========  =============  ===========  ==============  ================
func      0              0            0               7.692 ns
shift     1              0 or 1       0               40 ns
mbist     0              0            1               7.692 ns
========  =============  ===========  ==============  ================

``test_mode`` switches the ring domain's clock through a plain mux cell and
routes both resets around their synchronizers, so it must change only
while ``rst_n`` and ``ring_rst_n`` are held low. ``mbist_mode`` only
enables the ``mbist_start`` pin. A mode is entered as follows:

* func: clear ``test_mode``, ``scan_en`` and ``mbist_mode``, apply both
  resets (section 6), then program the block over the ring.
* shift: hold both resets low, set ``test_mode``, clear ``mbist_mode``,
  run ``clk`` at 25 MHz or slower and release ``rst_n``, which must then
  stay high through shift and capture.
* mbist: from func, set ``mbist_mode`` and raise ``mbist_start``
  (section 8). The host can also start MBIST in any mode by writing 1 to
  ``TEST[0]`` of the top node.

The datapath must restart from a core reset after shift or MBIST, and the
host then programs the block again.

5. Supply
=========

Five VDD and five VSS taps on TopMetal2 along the north edge are the
block's only supply connections, and all ten must be joined to the chip's
core supply. Each tap is 30 x 16 um with its north edge 2 um inside the
die, and each VSS tap stands 60 um east of its VDD tap. The taps stand on
the northmost of four TopMetal2 buses, which fill y = 1,729.36 to
1,805.36 um across the die 5.0 um apart, the kit's spacing beside TopMetal2 lines
wider than 5 um (rule TM2.bR); the chip's own TopMetal2 that runs beside
them over more than 50 um keeps that spacing too. The taps and their
currents at 1.25 times the peak workload's power (``make grid`` within
W38, upper bounds) are listed below.

==========  ======================  ===========  ===========  ======================
Tap pair    VDD centre (um)         VDD          VSS          VSS centre (um)
==========  ======================  ===========  ===========  ======================
1           (241.105, 1797.360)     52.4 mA      63.5 mA      (301.105, 1797.360)
2           (783.310, 1797.360)     59.7 mA      60.1 mA      (843.310, 1797.360)
3           (1325.520, 1797.360)    51.3 mA      54.3 mA      (1385.520, 1797.360)
4           (1867.730, 1797.360)    59.6 mA      56.1 mA      (1927.730, 1797.360)
5           (2409.935, 1797.360)    68.6 mA      56.4 mA      (2469.935, 1797.360)
==========  ======================  ===========  ===========  ======================

The block draws 230.8 mA on each net at the workload's 277.0 mW and 1.2 V,
or 288.5 mA at 1.25 times that power. The block's analysis takes the taps
as ideal sources at one potential. Its own drop at 1.25 times the power is
at most 1.072% on VDD and 0.971% on VSS in W38, taps to cells (the grid
analysis, section 1). Within the requirement's 2% per rail the chip may
therefore add at most 0.928% (11.1 mV) on VDD and 1.029% (12.3 mV) on VSS
at 1.25 times the power between its pads and the taps, the difference
between taps of one net included.

6. Reset
========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized inside the block and clears only its own clock domain. Their
effects are given in the specification, section 5.2.

The minimum lengths are listed below. They count cycles of a running
clock, so both clocks must run while their resets are held.

===============  ==============  ===============  ===========================
Reset            Clock           Minimum length   Entry and release inside
                                                  the block
===============  ==============  ===============  ===========================
``rst_n``        ``clk``         16 cycles        entry 1 or 2 edges, release
                                                  3 or 4 edges after the pin
``ring_rst_n``   ``ring_clk``    8 cycles         entry 1 or 2 edges, release
                                                  3 or 4 edges after the pin
===============  ==============  ===============  ===========================

Each domain enters reset on an edge of its own clock, so no output of the
block changes between clock edges. The framer link's output register and
the ring's pin register are cleared one edge after the rest of their
domain, so ``frm_valid`` falls on the second ``clk`` edge after ``rst_n``
falls and ``ring_out_valid`` on the second ``ring_clk`` edge after
``ring_rst_n`` falls, one edge later where the pin falls within the setup
and hold window of an edge (section 2).

At power-up both resets are held for at least their minimum lengths. They
may be released in either order. The ring takes no frame until its reset
has been released inside the block. A frame whose first byte is sampled on
the fifth ``ring_clk`` edge after ``ring_rst_n`` rises, or later, is taken.
A ring access to a core register that arrives during a core reset is
refused with ``error`` (section 9).

A core reset alone sets ``STATUS.reset``, and the host must then program
the block again. A ring reset alone leaves the datapath and every core
register as they were. In ``test_mode`` both resets follow the ``rst_n``
pin.

7. Scan
=======

Every flop is a scan flop on sixteen chains, from ``scan_in[i]`` to
``scan_out[i]``. Chain i passes chain i mod 4 of the partition numbered
i div 4 and a share of the top's flops. The chain lengths traced in the final
netlists of W38 are listed below.

=============================  =======  =============  =========
Chains                         Flops    In partition   In top
=============================  =======  =============  =========
0                              913      755            158
4, 8, 12                       840      755            85
1-3, 5-7, 9-11, 13, 14         788      703            85
15                             776      703            73
=============================  =======  =============  =========

The sixteen chains hold all 12,877 flops (1,421 in the top and 2,864 in
each partition). The spare flops of both levels are in no chain (the
specification, section 7.4). For chip-level ATPG:

* ``test_mode`` is held at 1 and ``mbist_mode`` at 0. ``rst_n`` is held
  high, because in test mode it reaches every flop's reset directly.
* Shift and capture both run at 25 MHz (40 ns) on ``clk``. Capture is not
  at speed, so the patterns cover stuck-at faults and not transition
  faults at 130 MHz.
* ``scan_en`` high shifts and low captures. It is timed as an input with a
  10 ns budget at the 40 ns period, as are ``scan_in`` and ``scan_out``,
  and it also drives the test enable of every clock gate.
* ``ring_clk`` and ``ring_rst_n`` are not used, since the ring domain runs
  on ``clk``.

The shift of every chain at its traced length was simulated on the final
netlists of W38 (``make scan_shift``, 256 bits compared on each chain, all
passing). No ATPG was run, and no scan DEF is written.

8. Memory BIST
==============

MBIST tests all twelve SRAMs at once at 130 MHz (see the MBIST record for
the algorithm and results). It is run from the pins as follows:

1. Hold ``test_mode`` and ``scan_en`` low and set ``mbist_mode``.
2. Raise ``mbist_start`` for at least one ``clk`` cycle. It is sampled
   twice on ``clk`` and timed as a synchronous input (1.9 ns), so it must
   come from a register on the chip's ``clk``. Its rising edge starts the
   test, and a start while the test runs is ignored.
3. ``mbist_done`` falls at the start and rises 10,254 cycles after the
   ``mbist_start`` edge (78.9 us). It holds until the next start.
4. ``mbist_fail`` is valid while ``mbist_done`` is high. High means that
   at least one SRAM failed. It clears at the next start.
5. Clear ``mbist_mode`` and apply a core reset.

A start by a write of ``TEST[0]`` raises ``mbist_done`` 10,253 cycles after
the edge at which the write acts. Both flags can also be read in the top
node's ``STATUS`` register (bit 3 done, bit 4 fail), and bit 4 of each
aperture node's ``STATUS`` tells which aperture failed. On the final
netlists of W16 the test passes in 10,254 cycles (``make mbist_netlist``),
and a defect placed in each of the twelve SRAMs in turn raises
``mbist_fail`` and the fail bit of exactly its own aperture
(``make mbist_defects``).

9. Configuration ring
=====================

The host reaches every register through the ring. The frame format is given
in the specification, section 5.3, and the registers in the interface
specification, section 3. A frame is five bytes on five consecutive
``ring_clk`` cycles with ``ring_in_valid`` high, followed by at least one
idle cycle. It passes the top node and the four aperture nodes in turn,
each of which stores the whole frame before sending it on, and returns on
``ring_out_valid`` and ``ring_out_data``. A frame to any of nodes 0 to 4
returns with ``done`` or ``error`` set, and a frame to node 5, 6 or 7 returns
unchanged, with neither set (specification, section 5.3).

The ring latency, from the first byte at ``ring_in`` to the first byte at
``ring_out``, measured at the nominal clocks in the workload run
(``make workload_activity``, RTL of commit 2ce29a0), is listed below for
each addressed node (node 0 is the top node and nodes 1 to 4 are the
aperture nodes).

===================================================  ===========  ===============
Addressed node                                       Frames       Latency
===================================================  ===========  ===============
0, 2, 3 and 4                                        27 each      35 cycles
1, refused frames included                           255          31 to 35 cycles
===================================================  ===========  ===============

Every frame that the run refuses with ``error`` is addressed to node 1,
and only node 1 has frames that return in fewer than 35 cycles. At 20 MHz,
35 cycles are 1.75 us. The specification allows an addressed node up to 7
cycles instead of 4, where a synchronizer settles late or in test mode, so
no frame returns later than 38 cycles. The host must send one frame at a
time and wait for it to return before it sends the next, with a time-out
of at least 40 cycles. A frame that meets another one still held by a node
is dropped, and so is a frame in flight during a ring reset. Neither
returns. Before it repeats a timed-out write, the host should read the
register back, because some writes (such as those to W1C bits and
counters) act again when repeated.

After reset every aperture is enabled with a coarse offset of 64 words. For
normal operation the host sets each aperture's ``COARSE`` to its share of
the differential fiber skew, then waits for ``STATUS.usable`` of the
apertures in use.

From release 1.3 the status registers also show the combining (interface
specification, section 4). After the apertures in use are usable, the host
waits, with a time limit, until ``STATUS.in_sum`` reads 1 at each of them,
since an aperture whose noise keeps it from joining never sets it. It then
clears ``held_out`` of each aperture and ``third_lane`` of the top, and
reads them at its polling interval. A ``held_out`` of 1 with ``in_sum`` of
0 is an aperture held out of the sum, for which the host lowers ``WINIT``
(specification, section 3.7), and a ``held_out`` of 1 with ``in_sum`` of 1
is an aperture that the join rule took out for some cycles. A
``third_lane`` of 1 means that symbols were lost. A host writes 1 only to
the ``STATUS`` bits that it clears: software of release 1.2 that writes
0xFFFF to clear ``STATUS`` would also clear the new bits unread.

10. Hand-off views
==================

``make handoff`` builds the views of both levels into ``build/handoff`` and
checks that every file holds something and that each abstract gives every
signal pin its antenna area. The views of ``maar_dc`` are listed below.

=============  ===========================================  ==================================
View           Content                                      File
=============  ===========================================  ==================================
GDS            ``maar_dc`` with the four partitions merged  ``maar_dc.gds``
LEF            abstract: outline, pins, taps, obstructions  ``maar_dc.lef``
Liberty        timing model for slow_1p08V_125C,            ``maar_dc_slow.lib``,
               typ_1p20V_25C and fast_1p32V_m40C            ``_typ.lib``, ``_fast.lib``
Netlist        routed gate-level netlist with scan chains   ``maar_dc.v``
               and SRAMs
SPEF           extracted parasitics for each corner         ``maar_dc_slow.spef``,
                                                            ``_typ.spef``, ``_fast.spef``
SDC            constraints for func, shift and mbist        ``maar_dc_func.sdc``,
                                                            ``_shift.sdc``, ``_mbist.sdc``
=============  ===========================================  ==================================

The partition's twelve views, from which the top is assembled, are built
beside them, and the chip needs only those of ``maar_dc``. They come from
the release databases (``make handoff`` within W38), where the target
passed on all 24 files, with antenna areas on the 552 signal pins of the
two abstracts. The SRAM's fast view in the kit is characterized at
-55 C, and it stands in the fast corner beside the cells' -40 C view.

11. Sources of the figures
==========================

The figures of these notes come from the runs listed below, on the build
of release 1.11's run W38 (commit be96784) or of release 1.4's run W16
(commit ef95475), as the table gives.

====================================  ==============================================
Figures                               Source
====================================  ==============================================
Outline, pin positions, taps          routed DEF of W38, sign-off configuration
Port budgets                          constraints of the top, sign-off configuration
Insertion and skew                    ``make flat`` of W38
Tap currents, drop, allowance         ``make grid`` of W38
Reset lengths                         specification, section 5.2; testbench runs
                                      ``ring_reset`` and ``core_reset`` of the
                                      top's sign-off run
Scan chains                           ``make scan_shift`` of W38
MBIST cycles, pass and defects        ``make mbist_netlist`` and
                                      ``make mbist_defects`` of W16
Hand-off views                        ``make handoff`` of W38
Liberty view against flat timing      ``make handoff-timing`` on W16's build
Ring latency                          ``make workload_activity``, RTL
====================================  ==============================================

``make handoff-timing`` on the ECO'd databases of W20's build gives the
same figures as on W16's. It compared the top's Liberty view with flat
timing on W16's build (the record of run HO1, section 5, gives the method). Of the
256 ports none is timed in one view only, and the largest difference is
2.269 ns at the slow corner and 0.992 ns at the fast corner, both on the
setup of ``rst_n``, which release 1.4 delays at its port for shift hold.
ATPG was not run.
