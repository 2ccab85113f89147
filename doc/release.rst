.. ===========================================================================
.. release.rst : release notes of Maar-DC 1.0
.. ===========================================================================

=========================
Maar-DC release 1.0
=========================

1. Release
==========

Release 1.0 of Maar-DC is the commit tagged ``v1.0``. Its layouts and
figures come from one ``make signoff`` on a clean checkout of commit
5470e47 with an empty home folder, at eight threads (run W7). Later commits
up to the release change documents and the grid analysis's probe only; the
probe's fix (commit a9d3d48) came after W7 started, so the grid analysis
was run again on W7's sign-off runs with it. The hand-off views are built by
``make handoff`` from the same commit, and nothing built is committed.

The design is not signed off. The sign-off command gives SIGNOFF OPEN at
both levels, because the partition's mutant bar is missed and the top's
levels check follows the partition's verdict. ``signoff run --release`` was
therefore not run at either level, since it fails on any open item.

2. Signed-off checks
====================

Every check of the sign-off command passes at both levels but the two
named in section 3: design, bench, gate-level simulation, coverage, size,
equivalence, RTL pairing, structure, crossings, placement, macros, grid,
routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack in
every mode at the slow, typical and fast corners, clocks, electrical
limits, constraints, exceptions and the goals on die area. The project's
own checks in the same run are listed below. ``make signoff`` ended with
FAIL on three of them, ``ref_seeds``, ``grid`` and the partition's
``current_density``; every other own check passed.

======================================  =========================================
Own check                               Result in W6
======================================  =========================================
Floorplan, both levels                  both pass: 62.4% and 62.5%, 67.9% and 68.1%
Flat timing, six modes and corners      pass; worst hold +0.005 ns (func, fast)
Scan shift, 4 + 16 chains               pass: 16 top chains shift their own length
MBIST on the final netlists             pass in 10,254 cycles; 12 of 12 defects caught
Four-state reset on the netlists        pass on the synthesized and final netlists
Reset sweep over ring transfers         pass: 1,128 points, and 160 in each order
Loop latency probe                      pass: shared loop 14 cycles
Equivalence of both final netlists      pass at both levels
Feed points against the taps            pass
Grid analysis at 1.25 x power           drop and leakage pass; the activity probe failed on its file list and passes with commit a9d3d48
Stricter antenna deck, top GDS          pass: 0 markers, 24.5 min, 2.65 GB
Hand-off views                          pass: 24 files, every signal pin with antenna areas
Current density, both levels            top passes (45.1%); partition fails (71.9%, open)
Alignment seeds                         fail: 19 and 23 of 24 seeds (open)
======================================  =========================================

3. Open items
=============

The items of ``signoff/pending`` are listed below with their best figures
and causes.

======================  =====================  =================================================
Item                    Best figure            Cause
======================  =====================  =================================================
Partition mutants       24 of 30 (85% needed)  Two survivors lie out of reach of every input
                                               that ports and registers accept (tracker step
                                               bit 1, amplitude bit 10); four change no output
                                               that a run can show (Farrow ``t1`` reset, the
                                               estimator's clock gate, a window constant,
                                               ``s1_positive``), and the command's proofs leave
                                               them undecided (runs/bench.rst)
Top levels              follows the partition  the partition's open mutant bar
Alignment seeds         ref_offset 19 of 24,   the held reference is a weak anchor for the
                        ref_fade 23 of 24      common phase in acquisition, and a common weight
                                               step outruns the slicer's gain; three attempts
                                               recorded in runs/alignment.rst
Current density         71.9% of the limit     four SRAM clock buffers of SRAM 1 draw their
                        (70% needed)           current from one Metal1 rail segment between two
                                               strap stacks; one buffer read 79% in its own
                                               supply finger (W5)
======================  =====================  =================================================

4. Not run
==========

The kit's density rules were not run on either GDS, and no metal fill is
drawn; chip integration fills the die. The SRAM models of the kit are ideal,
so the MBIST figures and the SRAMs' share of power are estimates. No
chip-level route, DRC or LVS was run on the abstracts. The top's Liberty
view folds the capture clock's latency into the setup arcs of six ports
that ``set_max_delay -ignore_clock_latency`` bounds (``runs/handoff.rst``),
so chip-level timing of the reset and scan inputs should use the flat
figures.
