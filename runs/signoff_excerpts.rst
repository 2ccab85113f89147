.. ===========================================================================
.. signoff_excerpts.rst : excerpts of sign-off reports
.. ===========================================================================

========================================
Sign-off report excerpts
========================================

1. Partition layout and timing (run F1)
=======================================

The lines below are from the sign-off command's run with ``--only
placement,macros,grid,routing,antenna,slack,clocks,electrical`` on the routed
partition in the CI run of a clean checkout of commit cde1d44.

::

    PASS  placement    3 of 3 items passed, 10 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  macros       7 of 7 items passed, 24 s
    PASS  antenna      1 of 1 items passed, 54 s
    PASS  electrical   28 of 28 items passed, 72 s
    PASS  slack        63 of 63 items passed, 73 s
    PASS  clocks       21 of 21 items passed, 135 s
    PASS  routing      6 of 6 items passed, 258 s
    figures: die_area_um2=1.0348e+06 core_area_um2=1.0348e+06 cell_area_um2=4.2691e+05 wire_length_um=1.1902e+06 period_ns=7.692 setup_slack_ns=0.33402 hold_slack_ns=0.031782
    SIGNOFF PARTIAL dc_aperture (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, power, ir, drc, lvs, corners, para

2. Early sign-off of both placed levels
=======================================

The lines below are from the same CI run.

::

    early_dc_aperture.log:PASS  exceptions   3 of 3 items passed, 26 s
    early_dc_aperture.log:PASS  constrained  26 of 26 items passed, 26 s
    early_dc_aperture.log:PASS  sdc          33 of 33 items passed, 26 s
    early_dc_aperture.log:figures: timed_endpoints=28751 exceptions=7 excepted_endpoints=360 max_delays_ns=7.692
    early_dc_aperture.log:SIGNOFF PARTIAL dc_aperture (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, cros
    early_maar_dc.log:PASS  exceptions   3 of 3 items passed, 16 s
    early_maar_dc.log:PASS  constrained  26 of 26 items passed, 16 s
    early_maar_dc.log:PASS  sdc          33 of 33 items passed, 17 s
    early_maar_dc.log:figures: timed_endpoints=14080 exceptions=14 excepted_endpoints=468 max_delays_ns=7.692
    early_maar_dc.log:SIGNOFF PARTIAL maar_dc (not signed off): 3 passed; not applicable: lock, placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, f

3. Bench, mutants and coverage (run B5)
=======================================

The lines below are from the sign-off command's function checks on the
bench of commit f248561.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 73 s
    figures: bench_line_rate_mbps=520.06 bench_locked_from_ns=35791 bench_locked_to_ns=1.3242e+05 bench_cycles=17496
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  coverage     3 of 3 items passed, 90 s

4. Whole sign-off of the partition (run W1)
===========================================

The lines below are from a whole run of the sign-off command with
``--record`` on the partition of run J, configuration and bench of commit
5dc24b6. Every check ran; the verdict is open on the mutant bar alone,
which ``signoff/pending`` lists.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  bench        5 of 5 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  electrical   28 of 28 items passed, 207 s
    PASS  corners      15 of 15 items passed, 211 s
    PASS  slack        63 of 63 items passed, 212 s
    PASS  crossings    9 of 9 items passed, 214 s
    PASS  macros       7 of 7 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  lvs          10 of 10 items passed, 442 s
    PASS  exceptions   3 of 3 items passed, 578 s
    PASS  constrained  26 of 26 items passed, 578 s
    PASS  clocks       21 of 21 items passed, 578 s
    PASS  sdc          33 of 33 items passed, 580 s
    PASS  gatesim      2 of 2 items passed, 637 s
    PASS  rtl          7 of 7 items passed, 734 s
    PASS  routing      6 of 6 items passed, 735 s
    OPEN  mutants      1 of 2 items passed, 766 s
    PASS  power        4 of 4 items passed, 803 s
    PASS  ir           2 of 2 items passed, 852 s
    PASS  drc          3 of 3 items passed, 1271 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_line_rate_mbps=520.06 bench_locked_from_ns=35791 bench_locked_to_ns=1.3242e+05 bench_cycles=1.1787e+05 synth_cells=24259 die_area_um2=1.1031e+06 core_area_um2=1.1031e+06 cell_area_u
    SIGNOFF OPEN dc_aperture (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, faults, record

5. First whole sign-off of the top (run W2)
===========================================

The lines below are from a whole run of the sign-off command with
``--record`` on the top of run R3, configuration of commit 108f4ed, after
the partition's run W1. Two checks failed. The crossings check found the
scan inputs of four top chains entering partition chains that start on a
``ring_clk`` flop, and an unused reset name in the shift-mode entry; both
are listed in the configuration since commit 00d6847,
after which the check passes 11 of 11 items. DRC found the top's Metal5,
Metal4 and Metal2 too close to the partitions' north edge, and one
TopMetal2 spacing.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  placement    3 of 3 items passed, 75 s
    FAIL  crossings    7 of 10 items passed, 110 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: scan_in[12] (clk) to u_ap3.scan_in[0] (ring_clk). Mend the design, or list them (drafts in /var/cache/maar_dc/build/signoff/maar
            fail unlisted/mbist: 4 crossings with no [[crossing]] entry: scan_in[12] (clk) to u_ap3.scan_in[0] (ring_clk). Mend the design, or list them (drafts in /var/cache/maar_dc/build/signoff/maa
            fail other/rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   28 of 28 items passed, 130 s
    PASS  slack        72 of 72 items passed, 131 s
    PASS  corners      15 of 15 items passed, 132 s
    PASS  macros       7 of 7 items passed, 216 s
    PASS  bench        16 of 16 items passed, 222 s
    PASS  clocks       21 of 21 items passed, 245 s
    PASS  exceptions   3 of 3 items passed, 245 s
    PASS  constrained  26 of 26 items passed, 245 s
    PASS  sdc          33 of 33 items passed, 247 s
    PASS  routing      6 of 6 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 388 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  power        4 of 4 items passed, 406 s
    PASS  ir           2 of 2 items passed, 457 s
    PASS  rtl          7 of 7 items passed, 557 s
    PASS  lvs          10 of 10 items passed, 581 s
    PASS  mutants      2 of 2 items passed, 612 s
    FAIL  drc          3 of 8 items passed, 1734 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (343.72, 1595.37) in maar_dc
            fail rule/M4.b: 8 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (1210.16, 1595.37) in maar_dc, (1518.09, 1595.39) in maar_dc, (1518.09, 1595.39) in maar_dc and 5 more
            fail rule/M5.b: 54 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (304.20, 1595.47) in maar_dc, (544.20, 1595.47) in maar_dc, (624.20, 1595.47) in maar_dc and 51 more
            fail rule/M5.e: 54 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is 0.24 um' at (304.20, 1595.47) in maa
            fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (2210.96, 1624.18)
    OPEN  levels       0 of 1 items passed, 0 s
            fail dc_aperture: build/signoff/dc_aperture/report.json says OPEN [open: the partition's whole run is open on its mutant bar (23 of 30 against 85%), which leaves the top open]
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_line_rate_mbps=520.06 bench_locked_from_ns=35791 bench_locked_to_ns=1.3242e+05 bench_cycles=1.1787e+05 synth_cells=19323 die_area_um2=5.4342e+06 core_area_um2=5.4176e+06 cell_area_u
    SIGNOFF FAIL maar_dc (not signed off): 27 passed; failed: crossings, drc; open: levels; not applicable: frozen, rebuilt, faults, record

6. Whole sign-off of the top (run W3)
=====================================

The lines below are from the whole run of the sign-off command with
``--record`` on the top of run R4, commit 94d52b4, after the partition's
run W1. Every check of the top passes; the verdict is open only on levels,
because the partition's run is open on its mutant bar. The project's
current-density script on this run's IR output gives at most 37% of the
limit (TopVia2 next to a VDD tap) at 1.25 times the workload's 186.9 mW.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  placement    3 of 3 items passed, 114 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  crossings    11 of 11 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  electrical   28 of 28 items passed, 162 s
    PASS  slack        72 of 72 items passed, 163 s
    PASS  corners      15 of 15 items passed, 168 s
    PASS  macros       7 of 7 items passed, 340 s
    PASS  bench        16 of 16 items passed, 386 s
    PASS  routing      6 of 6 items passed, 476 s
    PASS  clocks       21 of 21 items passed, 553 s
    PASS  constrained  26 of 26 items passed, 555 s
    PASS  exceptions   3 of 3 items passed, 562 s
    PASS  sdc          33 of 33 items passed, 571 s
    PASS  coverage     3 of 3 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 620 s
    PASS  power        4 of 4 items passed, 624 s
    PASS  rtl          7 of 7 items passed, 669 s
    PASS  ir           2 of 2 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  lvs          10 of 10 items passed, 860 s
    PASS  drc          3 of 3 items passed, 2318 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail dc_aperture: build/signoff/dc_aperture/report.json says OPEN [open: the partition's whole run is open on its mutant bar (23 of 30 against 85%), which leaves the top open]
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_line_rate_mbps=520.06 bench_locked_from_ns=35791 bench_locked_to_ns=1.3242e+05 bench_cycles=1.1787e+05 synth_cells=19323 die_area_um2=5.4342e+06 core_area_um2=5.4176e+06 cell_area_u
    SIGNOFF OPEN maar_dc (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

7. Release run W7
=================

W7 is ``make signoff`` on a clean checkout of commit 5470e47 with an empty
home folder, at eight threads, on the layouts at 63% and 68%. The
partition's whole run is open only on its mutant bar; its main lines are
below.

::

    PASS  electrical   28 of 28 items passed, 127 s
    PASS  slack        63 of 63 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 431 s
    PASS  routing      6 of 6 items passed, 516 s
    PASS  gatesim      2 of 2 items passed, 563 s
    PASS  lvs          10 of 10 items passed, 666 s
    OPEN  mutants      1 of 2 items passed, 736 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see build/signoff/dc_aperture/mutants/mutants.csv [open: 24 of 
    PASS  rtl          7 of 7 items passed, 749 s
    PASS  power        4 of 4 items passed, 899 s
    PASS  ir           2 of 2 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1443 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN dc_aperture (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The top's whole run follows below.

::

    PASS  electrical   28 of 28 items passed, 103 s
    PASS  slack        72 of 72 items passed, 106 s
    PASS  crossings    11 of 11 items passed, 147 s
    PASS  routing      6 of 6 items passed, 564 s
    PASS  power        4 of 4 items passed, 609 s
    PASS  ir           2 of 2 items passed, 654 s
    PASS  lvs          10 of 10 items passed, 695 s
    PASS  mutants      2 of 2 items passed, 862 s
    PASS  drc          3 of 3 items passed, 1744 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail dc_aperture: build/signoff/dc_aperture/report.json says OPEN [open: the partition's whole run is open on its mutant bar (24 of 30 against 85%), whi
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN maar_dc (not signed off): 28 passed; open: levels; not applicable: lock, frozen, rebuilt, faults, record

The top's drop is 0.295% on VDD and 0.249% on VSS at the clock root in
the south-west corner, within its share of 0.6%, with only the two north
TopMetal2 bus pairs. The stricter antenna deck on the top's merged GDS
found no marker in 24.5 minutes and 2.65 GB. The partition's current
density reads 71.9% of a Metal1 rail's limit at 125 C against 70%, on the
rail above SRAM 1 where its four clock buffers stand (open).

8. Release run W12
==================

W12 is ``make signoff`` on a clean checkout of commit 2ce29a0 at eight
threads (48 minutes). The partition's whole run ends as below, with the
mutant survivors that it names.

::

    PASS  slack        63 of 63 items passed, 67 s
    PASS  lvs          10 of 10 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 568 s
            note: survivor 2 (all): rtl/dc_delay_tracker.sv:178: u_tracker.step[1] stuck at 0 in 'sel + SEL_W'(step)', in the logic of u_tracker.sel_pendi
            note: survivor 8 (all): rtl/dc_weighting.sv:48: u_weighting.weight_join stuck at 0 in 'weight_join || settle_count != '0', in the logic of u_w
            note: survivor 10 (all): rtl/dc_clock_gate.sv:19: '!rst_n' stuck at 1 in 'enable || !rst_n', in the logic of u_estimator.u_est_gate.gate
            note: survivor 19 (all): rtl/dc_sample_window.sv:42: bit 2 of a constant inverted in 'read_valid ? read_word[SAMPLE_W*k +: SAMPLE_W] : '0', in
            note: survivor 103 (control): rtl/dc_power_estimator.sv:52: 'usable || usable_start || pipe_busy' stuck at 1, in the logic of u_estimator.est_
            note: survivor 104 (control): rtl/dc_ring_node.sv:68: 'byte_count != 3'd0' stuck at 0, in the logic of u_ring_node.frame_short
            note: survivor 110 (control): rtl/dc_weighting.sv:60: bit 3 of a constant inverted in 'settle_count <= '1;', in the logic of u_weighting.settl
    PASS  ir           2 of 2 items passed, 662 s
    PASS  drc          3 of 3 items passed, 734 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run ends as below.

::

    PASS  slack        72 of 72 items passed, 50 s
    PASS  lvs          10 of 10 items passed, 307 s
    PASS  ir           2 of 2 items passed, 352 s
    PASS  mutants      2 of 2 items passed, 546 s
            note: survivor 3 (all): rtl/dc_power_estimator.sv:287: u_ap1.u_estimator.s4_weigh is never reset
            note: survivor 12 (all): rtl/dc_gardner.sv:96: u_gardner.norm_valid[0] stuck at 1 in 'norm_valid[k] && norm_ontime[k]', in the logic of u_gard
            note: survivor 18 (all): rtl/dc_ring_controller.sv:130: u_ring_controller.joined_before[3] stuck at 1 (Yosys's $aldff, pin Q, bit 3 of 4)
            note: survivor 30 (all): rtl/dc_power_estimator.sv:303: 's3_valid[0] || s3_valid[1]' stuck at 1, in the logic of u_ap0.u_estimator.s4_valid
            note: survivor 92 (control): rtl/dc_mbist_controller.sv:201: u_mbist_controller.op_read stuck at 0 in '!op_read', in the logic of u_mbist_cont
            note: survivor 93 (control): rtl/dc_weighting.sv:47: 'weight != '0' stuck at 0 in 'weight != '0 && weight_held == '0', in the logic of u_ap2.u
            note: survivor 96 (control): rtl/dc_ring_node.sv:215: u_ap0.u_ring_node.core_ready is never reset
    PASS  drc          3 of 3 items passed, 886 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures lines of the two runs give, among others:

::

    dc_aperture  setup_slack_ns=0.42018 hold_slack_ns=0.076871 power_mw=61.273 synth_cells=24325
    maar_dc      setup_slack_ns=0.162 hold_slack_ns=0.1029 power_mw=267.74 synth_cells=19876

The release candidate's first run, W11 on commit e8bb283, gave the same
layouts bit for bit. Its top failed only on the pending row of the band's
DRC, under which nothing failed any more.

9. Release run W15
==================

W15 is ``make signoff`` on a clean checkout of commit ae7a644 at eight
threads. It rebuilt release 1.2, applied the ECO and ran the sign-off
command on the two ECO configurations. The partition's run ends as below.

::

    PASS  slack        63 of 63 items passed, 88 s
    PASS  frozen       7 of 7 items passed, 155 s
            note: placement: frozen.except allows 9 changes
            note: clock_tree: frozen.except allows 2 changes
            note: logic: frozen.except allows 4 changes
    PASS  lvs          10 of 10 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 601 s
            note: survivor 2 (all): ../../rel5_build/eco/src/rtl/dc_delay_tracker.sv:178: u_tracker.step[1] stuck at 0 in 'sel + SEL_W'(step)', in the
            note: survivor 10 (all): ../../rel5_build/eco/src/rtl/dc_clock_gate.sv:19: '!rst_n' stuck at 1 in 'enable || !rst_n', in the logic of u_est
            note: survivor 20 (all): ../../rel5_build/eco/src/rtl/dc_sample_window.sv:42: bit 2 of a constant inverted in 'read_valid ? read_word[SAMP
            note: survivor 103 (control): ../../rel5_build/eco/src/rtl/dc_power_estimator.sv:52: 'usable || usable_start || pipe_busy' stuck at 1, in t
            note: survivor 104 (control): ../../rel5_build/eco/src/rtl/dc_ring_node.sv:68: 'byte_count != 3'd0' stuck at 0, in the logic of u_ring_node
    PASS  drc          3 of 3 items passed, 866 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dc_aperture_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The top's run ends as below.

::

    PASS  slack        72 of 72 items passed, 61 s
    PASS  frozen       7 of 7 items passed, 219 s
    PASS  lvs          10 of 10 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 885 s
            note: survivor 3 (all): ../../rel5_build/eco/src/rtl/dc_power_estimator.sv:287: u_ap1.u_estimator.s4_weigh is never reset
            note: survivor 12 (all): ../../rel5_build/eco/src/rtl/dc_gardner.sv:96: u_gardner.norm_valid[0] stuck at 1 in 'norm_valid[k] && norm_onti
            note: survivor 18 (all): ../../rel5_build/eco/src/rtl/dc_ring_controller.sv:132: u_ring_controller.joined_before[3] stuck at 1 (Yosys's $al
            note: survivor 30 (all): ../../rel5_build/eco/src/rtl/dc_power_estimator.sv:303: 's3_valid[0] || s3_valid[1]' stuck at 1, in the logic of
            note: survivor 92 (control): ../../rel5_build/eco/src/rtl/dc_mbist_controller.sv:201: u_mbist_controller.op_read stuck at 0 in '!op_read',
            note: survivor 96 (control): ../../rel5_build/eco/src/rtl/dc_ring_node.sv:215: u_ap0.u_ring_node.core_ready is never reset
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS maar_dc_eco: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` on W15's build then ended as below for the two
configurations.

::

    SIGNOFF PASS dc_aperture_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS maar_dc_eco: 32 passed; not applicable: rebuilt, faults

The figures of the two runs give, among others:

::

    dc_aperture_eco  setup_slack_ns=0.41971 hold_slack_ns=0.076871 power_mw=61.29 cells_added=125 nets_rerouted=256
    maar_dc_eco      setup_slack_ns=0.16015 hold_slack_ns=0.103093 power_mw=267.83 cells_added=84 nets_rerouted=198

Every survivor is of a kind that release 1.2's runs also left, and none
lies in the new logic. The two mutants drawn in the new logic were both
caught: the held-out flag's set stuck at 1 (partition, mutant 14) by
``status_bits``, and the weight-off term without its leave cycle (top,
mutant 16) by the ``registers`` run, which holds the status phases at the
top.

10. Release run W17
===================

W17 is ``make signoff`` on a clean checkout of commit 73f4443 at eight
threads, whose design, flow and layouts are those of W16 with release
1.4's outline goals. The verdicts and the goal checks read as below, from
its log and from ``signoff run --release`` on its build.

::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS signoff

    --release:
    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults

11. Release run W20
===================

W20 is ``make signoff`` on a clean checkout of commit 0dc955b at eight
threads, release 1.5's metal-only ECO on release 1.4's layouts. Its
verdicts, the partition's frozen check and goals, and ``signoff run
--release`` on its build read as below.

::

    PASS  frozen       8 of 8 items passed
    SIGNOFF PASS dc_aperture_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS maar_dc_eco: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS eco-signoff
    PASS signoff

    dc_aperture_eco  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13
    dc_aperture_eco  setup_slack_ns=0.363284 hold_slack_ns=0.064129 power_mw=63.30
    maar_dc_eco      setup_slack_ns=0.275742 hold_slack_ns=0.139511 power_mw=275.22

    --release:
    SIGNOFF PASS dc_aperture_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS maar_dc_eco: 31 passed; not applicable: frozen, rebuilt, faults

12. Release run W25
===================

W25 is ``make signoff`` on a clean checkout of commit 3bdeb06 at eight
threads, release 1.6's new layouts of both levels. Its verdicts, figures
and mutant survivors, the own check that failed, and ``signoff run
--release`` on its build read as below.

::

    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record

    dc_aperture  setup_slack_ns=0.38745 hold_slack_ns=0.080705 power_mw=63.866
                 die_area_um2=1.067e+06 synth_cells=25662
    maar_dc      setup_slack_ns=0.18105 hold_slack_ns=0.11284 power_mw=277.73
                 die_area_um2=4.9033e+06 synth_cells=21569

    maar_dc mutants:
        note: survivor 16 (all): rtl/dc_ring_controller.sv:220: 'wsmp_amplitude[ref_index] == '0'
              stuck at 0 in 'ap_usable[ref_index] && wsmp_amplitude[ref_index] == '0', in the
              logic of u_ring_controller.reference_dark
        note: survivor 31 (all): rtl/dc_power_estimator.sv:364: 's3_valid[0] || s3_valid[1]'
              stuck at 1, in the logic of u_ap0.u_estimator.s4_valid
        note: survivor 94 (control): rtl/dc_ring_controller.sv:220: u_ring_controller.ref_index[0]
              inverted as the condition of 'ap_usable[ref_index]', in the logic of
              u_ring_controller.reference_dark

    current density, dc_aperture, 1.25 times the power, 125 C:
    Metal1      1  VDD   74.30     0.1634 of    0.2199 mA  (417.35, 1614.06) width 0.44 um
    over: Metal1: 3 items over, the worst VDD 0.163 mA at (417.35, 1614.06), 74% of 0.220 mA
    FAIL grid: current_density-dc_aperture
    current density, maar_dc: Metal1 VDD 63.50% (2468.92, 1795.50), PASS

    --release:
    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults

13. Release run W27
===================

W27 is ``make signoff`` on a clean checkout of commit 7e2dd77 at eight
threads, release 1.6 with the partition's north-row stacks and the top's
wire pricing (``release16.rst``, sections 7 and 8). Its verdicts,
figures, both levels' current density and ``signoff run --release`` on
its build read as below; ``make signoff`` ended ``PASS signoff``. The
top's mutant run left survivors 3, 13, 16 and 31 of all mutants and 92,
94 and 96 of the control mutants, the same as in W25 (section 12 quotes
16, 31 and 94).

::

    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record

    dc_aperture  setup_slack_ns=0.381443 hold_slack_ns=0.063268 power_mw=63.8996
                 die_area_um2=1.067e+06 synth_cells=25662
    maar_dc      setup_slack_ns=0.597739 hold_slack_ns=0.13764 power_mw=277.224
                 die_area_um2=4.9033e+06 synth_cells=21569

    current density, 1.25 times the power, 125 C:
    dc_aperture  Metal1      1  VDD   52.71     0.1159 of    0.2199 mA  (429.83, 1614.06) width 0.44 um
    maar_dc      Metal1      1  VDD   60.03     0.1320 of    0.2199 mA  (2477.09, 1780.38) width 0.44 um

    PASS signoff

    --release:
    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults

14. Release run W30
===================

W30 is ``make signoff`` on a clean checkout of commit 026c0c8 at eight
threads, release 1.7 (``release17.rst``, section 4). Its verdicts,
figures, both levels' current density and ``signoff run --release`` on
its build read as below; ``make signoff`` ended ``PASS signoff``. The
partition's mutant run left survivors 2, 5, 9 and 21 of all mutants and
105, 106 and 108 of the control mutants; the top's are those of W27
(section 13).

::

    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record

    dc_aperture  setup_slack_ns=0.40936 hold_slack_ns=0.075046 power_mw=63.113
                 die_area_um2=1.067e+06 synth_cells=25772
    maar_dc      setup_slack_ns=0.71179 hold_slack_ns=0.12677 power_mw=274.45
                 die_area_um2=4.9033e+06 synth_cells=21733

    current density, 1.25 times the power, 125 C:
    dc_aperture  Metal1      1  VSS   56.41     0.1240 of    0.2199 mA  (574.95, 1610.28) width 0.44 um
    maar_dc      Metal5      1  VDD   59.03     0.9440 of    1.5991 mA  (1343.62, 1799.22) width 1.60 um

    PASS signoff

    --release:
    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults

15. Release run W33
===================

W33 is ``make signoff`` on a clean checkout of commit 4ae984d at eight
threads, release 1.8 (``release18.rst``, section 4). Its verdicts,
figures, mutant runs, both levels' current density and ``signoff run
--release`` on its build read as below; ``make signoff`` ended ``PASS
signoff``.

::

    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record

    dc_aperture  setup_slack_ns=0.311224 hold_slack_ns=0.075752 power_mw=63.974
                 die_area_um2=1.067e+06 synth_cells=25967
    maar_dc      setup_slack_ns=0.464798 hold_slack_ns=0.138804 power_mw=278.21
                 die_area_um2=4.9033e+06 synth_cells=21817

    dc_aperture  PASS  mutants      2 of 2 items passed, 950 s
                 all: 86.667 % (at least 85), 26 of 30 caught; control: 80 % (at least 70), 16 of 20 caught
    maar_dc      PASS  mutants      2 of 2 items passed, 1090 s
                 all: 86.667 % (at least 85), 26 of 30 caught; control: 80 % (at least 70), 16 of 20 caught

    current density, 1.25 times the power, 125 C:
    dc_aperture  Metal1      1  VDD   46.85     0.1030 of    0.2199 mA  (446.15, 1614.06) width 0.44 um
    maar_dc      Metal5      1  VDD   59.71     0.9549 of    1.5991 mA  (1343.62, 1799.22) width 1.60 um

    PASS signoff

    --release:
    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults

16. Release run W34
===================

W34 is ``make signoff`` on a clean checkout of commit 0fd2e33 at eight
threads, release 1.9 (``release19.rst``, section 5). Its verdicts,
figures, mutant runs, both levels' current density and ``signoff run
--release`` on its build read as below; ``make signoff`` ended ``PASS
signoff``.

::

    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record

    dc_aperture  setup_slack_ns=0.30373 hold_slack_ns=0.065691 power_mw=64.06
                 die_area_um2=1.0661e+06 synth_cells=25967
    maar_dc      setup_slack_ns=0.64194 hold_slack_ns=0.14174 power_mw=278.54
                 die_area_um2=4.9033e+06 synth_cells=22123

    dc_aperture  PASS  mutants      2 of 2 items passed, 1048 s
                 all: 86.667 % (at least 85), 26 of 30 caught; control: 80 % (at least 70), 16 of 20 caught
    maar_dc      PASS  mutants      2 of 2 items passed, 1083 s
                 all: 86.667 % (at least 85), 26 of 30 caught; control: 80 % (at least 70), 16 of 20 caught

    current density, 1.25 times the power, 125 C:
    dc_aperture  Metal1      1  VSS   59.63     0.1311 of    0.2199 mA  (430.81, 1610.28) width 0.44 um
    maar_dc      Metal1      1  VDD   61.00     0.1341 of    0.2199 mA  (2466.44, 1780.38) width 0.44 um

    PASS signoff

    --release:
    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults

17. Release run W35
===================

W35 is ``make signoff`` on a clean checkout of commit da2b0ff at eight
threads, release 1.10 (``release110.rst``, section 4). Its verdicts,
figures, the top's ``drc`` check, the TopMetal2 wide-space check, both
levels' current density and ``signoff run --release`` on its build read
as below; ``make signoff`` ended ``PASS signoff``.

::

    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record

    dc_aperture  setup_slack_ns=0.30373 hold_slack_ns=0.065691 power_mw=64.06
                 die_area_um2=1.0661e+06 synth_cells=25967
    maar_dc      setup_slack_ns=0.64194 hold_slack_ns=0.14174 power_mw=278.54
                 die_area_um2=4.9033e+06 synth_cells=22123 ir_drop_pct=0.35933

    maar_dc      PASS  drc          3 of 3 items passed, 1057 s
                 deck: ran 862 KLayout rules; gds/wires: 0 shapes of the database are
                 missing from the GDS; gds/cells: 0 cells differ

    PASS wide_space dc_aperture: no space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um
    PASS wide_space maar_dc: no space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um
    PASS wide_space_bad: the 4 breaking cases of 8 found, the others kept, alone and together

    current density, 1.25 times the power, 125 C:
    dc_aperture  Metal1      1  VSS   59.63     0.1311 of    0.2199 mA  (430.81, 1610.28) width 0.44 um
    maar_dc      Metal1      1  VDD   66.11     0.1454 of    0.2199 mA  (2466.44, 1780.38) width 0.44 um

    PASS signoff

    --release:
    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults

18. Release run W38
===================

W38 is ``make signoff`` on a clean checkout of commit be96784 at eight
threads, release 1.11 (``release111.rst``, section 6). Its verdicts,
figures, the top's mutant survivors, flat timing, the TopMetal2
wide-space check, the tap check, both levels' current density and
``signoff run --release`` on its build read as below; ``make signoff``
ended ``PASS signoff``.

::

    SIGNOFF PASS dc_aperture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS maar_dc: 30 passed; not applicable: frozen, rebuilt, faults, record

    dc_aperture  setup_slack_ns=0.37752 hold_slack_ns=0.073539 power_mw=63.705
                 die_area_um2=1.0653e+06 synth_cells=26379 ir_drop_pct=0.57167
    maar_dc      setup_slack_ns=0.72605 hold_slack_ns=0.11039 power_mw=277.01
                 die_area_um2=4.8998e+06 synth_cells=21988 ir_drop_pct=0.34650

    maar_dc      PASS  electrical   28 of 28 items passed, 80 s
    maar_dc      PASS  mutants      2 of 2 items passed, 1190 s
                 survivor 3 (all): rtl/dc_power_estimator.sv:475: u_ap1.u_estimator.s4_weigh is never reset
                 survivor 14 (all): rtl/dc_gardner.sv:96: u_gardner.norm_valid[0] stuck at 1 ...
                 survivor 31 (all): rtl/dc_power_estimator.sv:491: 's3_valid[0] || s3_valid[1]' stuck at 1 ...
                 survivors 92, 94, 95 and 99 (control)

    PASS func  slow 12596 registers, insertion 2.012 to 2.315 ns, skew 0.303 ns, setup +0.408 ns, hold +0.168 ns
    PASS shift fast 12877 registers, insertion 0.927 to 1.066 ns, skew 0.138 ns, setup +25.825 ns, hold +0.038 ns

    PASS wide_space dc_aperture: no space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um
    PASS wide_space maar_dc: no space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um
    PASS wide_space_bad: the 4 breaking cases of 8 found, the others kept, alone and together

    tap_sources:
    VDD   (  241.105, 1797.360)  (241.105, 1797.360)
    VSS   ( 2469.935, 1797.360)  (2469.935, 1797.360)
    PASS

    current density, 1.25 times the power, 125 C:
    dc_aperture  VSS   Metal1   0.1436 of 0.2199 mA  0.653  (445.93, 1610.28) width 0.44 um
    maar_dc      VDD   Metal5   0.9870 of 1.5991 mA  0.617  (1343.14, 1799.22) width 1.60 um

    PASS signoff

    --release:
    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults
