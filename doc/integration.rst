.. ===========================================================================
.. integration.rst : notes for placing Maar-DC in the chip
.. ===========================================================================

==========================
Maar-DC integration notes
==========================

1. Block
========

``maar_dc`` is delivered as one hard block of 2712.00 x 1808.00 um
(4.903 mm2). It is placed with its south edge facing the four optical front
ends, its east edge facing the PAM4 framer and its north edge facing the
chip's core supply pads. The four ``dc_aperture`` partitions inside it need
no handling by the chip. Positions and figures in these notes are those of
the release run W16 of release 1.4 (``make signoff`` on a clean checkout of
commit ef95475), unless a figure names another run.

Release 1.11 (commit 9191485, run W36) has new layouts of both
levels, from a change of the partition's estimator and of the top's choice
of the reference. Its outline, pins, taps, register map, modes and port
budgets are those of release 1.4, and the top's TopMetal2 supply buses
stand 5.0 um apart as in release 1.10 (section 5). Release 1.6 changed the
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
the release databases (``make handoff`` within W35). In W16 the target
passed on all 24 files, with antenna areas on the 540 signal pins of the
two abstracts. The SRAM's fast view in the kit is characterized at
-55 C, and it stands in the fast corner beside the cells' -40 C view.

11. Sources of the figures
==========================

The figures of these notes come from the runs listed below, all on the
build of the release run W16 (commit ef95475), except those that name run
W35 (release 1.10, commit da2b0ff), which come from the same targets on
W35's build.

====================================  ==============================================
Figures                               Source
====================================  ==============================================
Outline, pin positions, taps          routed DEF of W16, sign-off configuration
Port budgets                          constraints of the top, sign-off configuration
Insertion and skew                    ``make flat`` of W16
Tap currents, drop, allowance         ``make grid_drop`` of W16
Reset lengths                         specification, section 5.2; testbench runs
                                      ``ring_reset`` and ``core_reset`` of the
                                      top's sign-off run
Scan chains                           ``make scan_shift``
MBIST cycles, pass and defects        ``make mbist_netlist`` and
                                      ``make mbist_defects``
Hand-off views                        ``make handoff``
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
