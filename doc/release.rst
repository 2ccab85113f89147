.. ===========================================================================
.. release.rst : release notes of Maar-DC
.. ===========================================================================

=========================
Maar-DC release notes
=========================

1. Release 1.1
==============

1.1 Release
-----------

Release 1.1 of Maar-DC is commit cefe094. Its layouts and figures come
from one ``make signoff`` on a clean checkout at eight threads, with the
locked limits beside it (run W10, 90 minutes). The run was started on commit
992ad78. Its partition run had passed before commit cefe094 moved the
top's feed points to the taps of the larger die, and the checkout was then
brought to cefe094 before the top's run read its configuration, so every
file that the run read after that point is the one of cefe094. Later
commits change documents only. The layouts are bit-identical to those of
runs W8 and W9, which were stopped.

The partition is signed off: SIGNOFF PASS in W10, and ``signoff run
signoff/dc_aperture.toml --release`` on W10's build passes (30 checks). The
top is not: SIGNOFF FAIL on DRC and OPEN on the goal of the die's area, so
``--release`` was not run at the top. The DRC markers are 152 NW.b (NWell
space or notch below 0.62 um) between the ADC delay cells of the
port-buffer band, which stand two sites apart at the partition pins'
pitch while their wells reach past their outlines; the band holds no fill.
The delay cells came with the flat-hold fix of this release, and W7's
buffers, half as wide, stood far enough apart (section 1.4).

1.2 Changes since 1.0
---------------------

The changes are listed below with their reasons.

* Reference alignment was redesigned (alignment record, attempt 4). The
  reference acquires alone, and every other aperture joins when its first
  computed weight reaches half of ``WINIT``, which an aperture that is
  still pulling in does not reach. The Gardner detector and the slicer take
  the lane sums over the sum of the weights that formed them, sent by the
  partitions on the new port ``wsmp_weight`` one edge ahead of the samples,
  so the loop's gain no longer depends on how many apertures are in the
  sum, and the slicer's levels follow a weight step in the cycle in which
  the sum changes. ``ref_offset``, ``ref_fade`` and the late reference
  pass all 24 seeds (19, 23 and 1 in 1.0).
* An aperture that has not joined is weighted with the written ``WINIT``,
  which also sets its join threshold, as the specification says.
* The partition's grid has a VDD and a VSS tie on Metal5 in the halo above
  each SRAM. The SRAM column's straps had sent their difference to the
  logic's straps through two Metal1 rails (current-density record).
* The ADC buses pass delay cells in the port-buffer band, which raised the
  flat hold on the eastern partitions' ADC registers (flat-hold record).
* The strip and the partition are sized with the growth their layouts
  measured (16% and 10%), and the die grew to 2696.64 x 1797.76 um.
* The testbench gained ``ref_late`` in ``loop_limits``, ``equal_fill`` in
  ``workload`` (which catches the partition's mutant 31), a cycle-by-cycle
  comparison of the partition survivors (none shows at any port), and the
  design review runs (``make review_runs``).
* The plan's change was reviewed by a reviewer with only the requirements
  and the changed plan (design review, section 5).

1.3 Signed-off checks
---------------------

Every check of the sign-off command passes at the partition, and at the
top all but DRC and the goal on the die's area. Setup and hold at the
partition are +0.174 and +0.066 ns, at the top +0.063 and +0.105 ns; the
partition's power is 61.2 mW and the block's 269.3 mW; mutants catch 26 of
30 at each level; line and branch coverage are 97.0% and 95.9% at the
partition and 97.6% and 95.8% at the top. The project's own checks in W10 are listed below.

=======================================  ================================================
Own check                                Result in W10
=======================================  ================================================
Floorplan, both levels                   pass: 62.8% and 63.1%, 67.0% and 67.1%
Flat timing, six modes and corners       pass; setup +0.276 ns, hold +0.059 ns (FL10)
Scan shift, 4 + 16 chains                pass
MBIST on the final netlists              pass in 10,254 cycles; 12 of 12 defects caught
Four-state reset on the netlists         pass on the synthesized and final netlists
Reset sweep over ring transfers          pass: 1,128 points, and 160 in each order
Loop latency probe                       pass: shared loop 15 cycles
Four-state reset of the RTL              pass
Alignment seeds, three cases             pass: 72 of 72 runs
Equivalence of both final netlists       pass at both levels
Feed points against the taps             pass
Grid analysis at 1.25 x power            pass: drop 1.130% VDD and 0.913% VSS of 2%
Stricter antenna deck, top GDS           pass: 0 markers, 22.3 min, 2.9 GB
Hand-off views                           pass: 24 files, 540 pins with antenna areas
Current density, both levels             pass: partition 65.2%, top 62.9% (70%)
=======================================  ================================================

``make review_runs`` is not part of ``make signoff``. On commit cefe094
it passes 27 of 34 runs and fails the seven listed in section 1.4.

1.4 Open items
--------------

The open items are listed below with their best figures and causes.

======================  =======================  =================================================
Item                    Best figure              Cause
======================  =======================  =================================================
Top DRC                 152 NW.b markers         the ADC delay cells' wells two sites apart in the
                                                 unfilled band. A scratch build that abuts a
                                                 buffer leaving less than three sites had gaps
                                                 of 0, 1.44 and 1.92 um only, but its strip read
                                                 66.7%, outside a point of 68%, and its DRC run
                                                 had not ended; not committed
Die area (goal)         4.848 mm2 (4.8 allowed)  the normalized slicer adds 17.5% to the top's
                                                 cells at synthesis; a die cut to 4.8 mm2 put
                                                 the strip at 69.7% against 68% (runs A1 to A3)
Weak reference alone    533 to 1,460 errors at   the detector's gain goes with the square of the
(review U2)             500 ppm, -6 dB           amplitude; not fixed in this release
Lone reference losing   8 decision errors, 4     the level drops by a quarter while the gain
its signal (U6)         allowed (seed 1 of 3)    loop follows; not traced further
Transmitter seeds       slow_tx 22 of 24,        seeds 10 and 16 (2 errors) and 19 (5 errors),
                        fast_tx 23 of 24         which 1.0 passed; not traced
Held-out flag (U5,      none                     no status bit tells the host that an aperture
U10)                                             is held out of the sum
Partition survivors     26 of 30 caught (85%     2, 9, 19 and 33 change no output that a run
                        met)                     can show (testbench record)
======================  =======================  =================================================

1.5 Not run
-----------

The kit's density rules were not run on either GDS, and no metal fill is
drawn. The SRAM models of the kit are ideal, so the MBIST figures and the
SRAMs' share of power are estimates. ``make handoff-timing`` was not run
on the release layouts, so the top's Liberty view was last timed against
flat on the layouts of 1.0 (``runs/handoff.rst``). The latency probe and
the review runs simulate the RTL only.


2. Release 1.0
==============

2.1 Release
-----------

Release 1.0 of Maar-DC is commit c387a49. Its layouts and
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

2.2 Signed-off checks
---------------------

Every check of the sign-off command passes at both levels but the two
named in section 3: design, bench, gate-level simulation, coverage, size,
equivalence, RTL pairing, structure, crossings, placement, macros, grid,
routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack in
every mode at the slow, typical and fast corners, clocks, electrical
limits, constraints, exceptions and the goals on die area. The project's
own checks in the same run are listed below. ``make signoff`` ended with
FAIL on three of them: ``ref_seeds`` on the alignment seeds, and
``grid`` and the partition's ``current_density``, both on the partition's
current density of 71.9%, which the grid analysis includes. A repeat of
``make signoff`` on a clean checkout of c387a49 with the locked limits
beside it gave the same figures and the same three failures. Every other
own check passed.

======================================  =========================================
Own check                               Result in W7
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
Grid analysis at 1.25 x power           fail on the partition's current density; drop and leakage pass
Stricter antenna deck, top GDS          pass: 0 markers, 24.5 min, 2.65 GB
Hand-off views                          pass: 24 files, every signal pin with antenna areas
Current density, both levels            top passes (45.1%); partition fails (71.9%, open)
Alignment seeds                         fail: 19 and 23 of 24 seeds (open)
======================================  =========================================

2.3 Open items
--------------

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

2.4 Not run
-----------

The kit's density rules were not run on either GDS, and no metal fill is
drawn; chip integration fills the die. The SRAM models of the kit are ideal,
so the MBIST figures and the SRAMs' share of power are estimates. No
chip-level route, DRC or LVS was run on the abstracts. The top's Liberty
view folds the capture clock's latency into the setup arcs of six ports
that ``set_max_delay -ignore_clock_latency`` bounds (``runs/handoff.rst``),
so chip-level timing of the reset and scan inputs should use the flat
figures.
