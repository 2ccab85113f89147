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
