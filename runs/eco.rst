.. ===========================================================================
.. eco.rst : functional ECO of release 1.3 on both levels
.. ===========================================================================

======================================
Functional ECO of the status bits
======================================

1. Change
=========

Release 1.3 adds the combining status bits ``in_sum`` and ``held_out`` to
each aperture's ``STATUS`` and ``third_lane`` to the top's (interface
specification, section 4). The design of release 1.2 is frozen, so the
RTL, model and testbench changes are patches that make applies to a copy,
and the change reaches the layouts as an ECO on each level's 1.2 final
database. The partition keeps its ports, so the top's abstract keeps its
pins.

The ECO copies the fan-in cone of each changed register from the netlist
of the patched RTL into the start database, back to registers, ports and
clock-gate outputs that exist there by name. The changed registers are the
new flags, listed by name, and the read data bits of the ring nodes, which
the registers file of each level names and an equivalence run of the old
netlist against the new one confirms. Each new flop is a scan flop spliced
into the nearest chain. The old cones are disconnected and their dead
gates removed. New cells are placed near their loads with every start
cell locked, the touched nets are routed again, and only the edited logic
may be repaired.

2. First build
==============

Run X1 is ``make eco`` on commit 0692ef6, in 85 seconds at eight threads
on the release 1.2 databases, and the edits are listed below.

==========================  ==========================  ==========================
Figure                      Partition                   Top
==========================  ==========================  ==========================
Changed registers           ``status_held_out`` (new),  ``third_lane_flag`` (new),
                            ``core_rdata[5]``, ``[6]``  ``core_rdata[5]``
Cells added by the edit     118 (49 tap buffers, 1      71 (32 tap buffers, 3
                            scan flop, 1 clock buffer)  diodes, 1 scan flop)
Cells added by repair       3                           4
Cells removed as dead       9 (a hold cell included)    5 (a hold cell included)
Start cells moved           0                           0
Nets rerouted, new nets     120, 121                    70, 72
Router violations           0                           0
==========================  ==========================  ==========================

A new load more than 50 um from its source gets a buffer at the driver,
because the top lost 0.8 ns on a partition output of a critical path
without one in a trial build. A new flop whose nearest clock leaf already
drives eight loads, the fanout limit, gets a copy of that leaf's buffer.

3. First sign-off
=================

Run W13a ran the sign-off command on both ECO configurations at once on
commit 6b865a1, and the top's run was stopped during its DRC. It failed on
three items, and one figure fell.

::

    error run/test=status_bits: the line 'FIGURE join_cycle 51555 skipped 1' is not 'FIGURE name number'
    fail bench/runs: 13 runs (at most 12)
    error inside/dc_aperture: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    hold/shift/fast_1p32V_m40C: 0.035776 ns, u_ring_node.frame[1][1]$_DFFE_PP_/Q to u_ring_node.core_rdata[5]$_DFFE_PP_/D

The status runs printed two values on some FIGURE lines, and the top's
judged list had a thirteenth run. The status phases now follow the
``registers`` run, and only single-figure lines print as FIGURE. The top's
LVS needs the partition's ECO'd GDS signed off first, which the parallel
run did not give it, and ``make signoff`` runs the partition first. The
new read path of STATUS bit 5 held by 0.055 ns on the flow's extraction
and by 0.036 ns at sign-off in the shift mode, where the ring node's
address registers share the core clock. The ECO now keeps 0.10 ns of hold
on the edited logic (run X2, commit 3f59795), which added two delay cells
at the partition and read +0.077 ns at sign-off, the figure of release
1.2. Every other check of W13a passed, the frozen tables, equivalence and
mutants included, and the mutant runs drew two mutants of the new logic,
both caught by ``status_bits``.

4. Release run
==============

W13 is ``make signoff`` on a clean checkout of commit 5655ca3 at eight
threads, 58 minutes. A first attempt on commit 75280e0 had stopped in the
partition's edit: the equivalence include had lost the macro that writes
the list of differing registers in a merge, and the build in which the ECO
was written already held the list. W13 passed: SIGNOFF PASS on both ECO
configurations and every own check. Its top read +0.144 ns of setup,
below the aim of +0.15 ns, on the clear path of the new flag:

::

    u_ring_controller.u_node.frame[1][0]$_DFFE_PP_/Q
      hold7128/X (sg13g2_dlygate4sd3_1)                    1.2923
      ...
      eco_34/Y (sg13g2_nor2_1)        58.2 fF   0.7747     4.4067
      eco_32/Y (sg13g2_nand2_1)      128.3 fF   1.2409     5.7811
      eco_1/Y (sg13g2_o21ai_1)                              7.0544
    u_ring_controller.u_regs.third_lane_flag$_DFFE_PP0P_/D  7.0641
                                        0.1438   slack (MET)

The copied cone's single-drive gates drive the wire across the strip, and
the flow's extraction read the path at +0.55 ns, 0.41 ns better than
sign-off, past the 0.45 ns margin that the top's edited logic kept. With
0.60 ns (commit 961c7e3) the repair sizes the path up and the top's worst
is again the scan feed to ``u_ap3`` at +0.160 ns (sign-off's timing on the
main build). W14, the next release run, was stopped during the top's run
once the floorplan and scan checks were added for the ECO's layouts
(``make eco-check``, commit ae7a644); its partition had passed.

W15 is the release run, ``make signoff`` on a clean checkout of commit
ae7a644 at eight threads, 62 minutes. SIGNOFF PASS on both ECO
configurations, with the ``[frozen]`` tables and goals passing, and every
own check passes on the ECO's layouts and the patched sources. ``signoff
run --release`` then passed on both configurations on W15's build. The
main figures against release 1.2 are listed below.

==========================  ===============  ===============
Figure                      W12 (1.2)        W15 (1.3)
==========================  ===============  ===============
Partition setup / hold      +0.420 / +0.077  +0.420 / +0.077
Top setup / hold            +0.162 / +0.103  +0.160 / +0.103
Flat setup / hold           +0.244 / +0.064  +0.244 / +0.064
Cells, partition / top      28,236 / 24,041  28,352 / 24,123
Power, partition / top      61.3 / 267.7 mW  61.3 / 267.8 mW
Drop sum at 1.25 x, VDD     1.109%           1.110%
Mutants, partition / top    26/30, 26/30     27/30, 26/30
==========================  ===============  ===============

The ECO's counts are those of the sign-off command: at the partition 125
cells added, 9 removed, none moved or resized and 256 nets rerouted, and
at the top 84 added, 5 removed and 198 nets rerouted, against goals of
200, 20, 0 and 300, and 150, 20, 0 and 200. The top's nets come within 2
of the goal, most of them from the repair of the path above.

5. Not run
==========

The ECO handles no new clock gate, macro or change of a register's clock.
Removing a register is written but was not exercised. The list of
differing registers from the equivalence tool is a guide only, and the
proof that nothing was missed is the sign-off command's equivalence check
of the ECO netlist against the new netlist.
