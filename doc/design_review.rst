.. ===========================================================================
.. design_review.rst : findings of the plan review and their covers
.. ===========================================================================

===========================
Maar-DC design review
===========================

1. Scope
========

The plan of Maar-DC, its architecture with the floorplan, clocking and
budgets, was reviewed against the Maar-DC requirements before design work.
Concrete cases were worked through it and its budgets recomputed, and the
plan was fixed for every finding below. Section numbers in the table refer
to the specification.

2. Findings
===========

The findings, their fixes and the runs that cover them are listed below.
The status column names the run that covered each finding, from ``runs/``,
or says plainly what has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - R1
     - A three-word window at four lanes holds 12 samples and the
       interpolators need 9, so at a sample offset of 3 a forward step needs
       two words in one clock while port B reads one. Every fourth forward
       step would slip the aperture.
     - serious
     - The read address stays at ``COARSE``. The tracker moves only the
       selector of a seven-word window over plus or minus 8 samples, and
       stops and flags at either end (3.3, 3.6).
     - ``+test=track_steps``: steps of more than one word each way within
       the range, and one past the end that sets the range flag
     - passed, run B4
   * - R2
     - At two symbols per clock, loop jitter near the wrap puts five
       interpolants into four intervals (0.002 to 3.998), so one is dropped
       and the on-time and mid labels swap. A transmitter 50 ppm fast needs
       4.0002 interpolants per clock and loses a symbol every 5,000 clocks.
     - serious
     - The symbol clock is kept at or below half the sample rate (0 to
       500 ppm slow). Lane assignment has a quarter-sample hysteresis, labels
       carry across a missing interpolant, and a fast transmitter makes the
       NCO drop a whole symbol, counted and flagged (3.10).
     - ``+test=workload`` at zero offset (no slip, 520 Mb/s),
       ``+test=slow_tx`` at 500 ppm slow (labels hold),
       ``+test=fast_tx`` at 50 ppm fast (drops counted, flag set)
     - passed, run B4
   * - R3
     - A ``frm_ready`` registered at the pin is known one edge late, so a
       beat is taken twice or ``frm_valid`` must fall every other clock,
       which halves the link to 260 Mb/s.
     - serious
     - ``frm_ready`` drives the output register's load and the FIFO pop
       directly, within 4.34 ns less derates, as the one unregistered top
       input (3.12, 10.5).
     - Line rate of ``+test=workload`` (520 Mb/s goal), and the timing of
       ``frm_ready`` at sign-off
     - line rate passed (520.06 Mb/s, run B6); the top's sign-off timing
       passes with ``frm_ready`` at every mode and corner (run R3)
   * - R4
     - At zero offset the block fills the link, so every cycle with
       ``frm_ready`` low stays in the FIFO. A framer that lowers ready once
       in 1,000 cycles overflows a 16-beat FIFO after 123 us, and a core
       reset withdraws a beat on offer.
     - serious
     - The FIFO holds 32 beats, the framer may hold ready low for 32 beats
       in total at zero offset, and on overflow whole beats are dropped,
       counted and flagged. The withdrawal on reset is specified (3.12, 5.2).
     - ``+test=stalls``: ready low in bursts within the FIFO (no loss,
       order kept) and beyond it (drops counted, flag set, later data
       correct)
     - passed, run B4
   * - R5
     - Shifting the NCO phase by -c and every fine offset by +c moves no
       interpolant, so nothing restores c. Tracker noise makes c a random walk
       that reaches the 8-sample range in about 4.4 x 10^11 clocks.
     - serious
     - One reference aperture, the lowest-numbered usable one named on
       ``ref_index``, holds its tracker. A new reference holds its offset
       where it stands (5.1).
     - ``+test=handover``: the reference is lost and handed over
       without loss of lock
     - passed, run B4
   * - R6
     - With a write pointer that advances only on ``adc_valid``, a 3-cycle
       gap moves aperture 1 by 12 samples against the others. That is beyond
       the tracker's range, and no range check sees it.
     - serious
     - The write pointer advances in every cycle and a cycle without valid
       writes an erased word, which the estimator and tracker skip. After
       ``ERASE_LIMIT`` erased words the aperture is unusable and its weight
       is zero (3.2, 5.1).
     - ``+test=gaps``: single-cycle and long gaps on one aperture in
       mid-traffic, checking alignment, weight and status
     - passed, run B4
   * - R7
     - With a shadow bank and one toggle, a ring reset after an odd number of
       transfers flips the toggle and the core copies the default bank, so
       coarse offsets revert and lock is lost. After an even number the
       readback disagrees with the datapath.
     - serious
     - Core registers live only in the core domain, and each ring access
       crosses by a four-phase handshake that acts on the rising edge of
       the request. A ring reset clears only the ring transport (5.2, 5.3).
     - ``+test=ring_reset``: a minimum-length ring reset alone in
       mid-traffic and in each cycle of a ring-to-core transfer, each
       followed by one write and one read
     - passed, run B4
   * - R8
     - For the first ``COARSE`` cycles after reset (about 200 at full skew)
       the read port returns unwritten words. In four-state simulation the X
       reaches the loop filter integrator and NCO accumulator, which never
       flush it, so ``nco_strobe`` and ``frm_valid`` stay unknown.
     - serious
     - The read port is disabled and the window holds zero until the buffer
       holds ``COARSE`` + 2 words. The loop filter, trackers and estimators
       hold until an aperture is usable (3.2, 3.9, 5.1).
     - Four-state reset simulation (no control output unknown after reset),
       and the gate-level runs from random start states
     - four-state check passed on the RTL and on both levels' synthesized
       and final netlists; partition gate-level simulation passed (run W1)
   * - R9
     - The top at 0.63 mm2 carried no tree and repair allowance and needs
       0.76 mm2 at the partitions' rate. With 30 um channels the 3:2 die came
       to 7.08 mm2 (7.19 mm2 at 20% repair), over the 7.0 mm2 limit.
     - serious
     - Both levels carry 15% for tree and repair, channels are 10 um, and no
       SRAM halo is kept on the partition edge. The 3:2 outline is derived
       from measured areas, with the next lower ``LANES`` if it exceeds
       7.0 mm2 (7.1, 10.1).
     - Area table of the first synthesis and placement in runs/, and the
       die-area goal
     - done: 4.61 mm2 (runs/sizing.rst)
   * - R10
     - TopMetal2 is horizontal and TopMetal1 vertical, so with straps in the
       preferred direction the top owns no north-south metal over the
       partitions. Channel TopMetal1 alone gives 3.9 ohm and 107 mV (8.9%)
       at the south end of ``u_ap3``.
     - serious
     - The partitions' full-height TopMetal1 straps, about 25% of the width
       per net, carry the current. Their north ends are the only supply
       pins, so the partition's own analysis counts the drop along its
       height. The limit is split 1.0% partition and 0.6% top (9, 10.8).
     - Sign-off IR drop of the partition and of the top at the workload,
       and the current-density script at 1.25 times peak power
     - sign-off drop 0.50% and 0.91% in the partition (run W1), 0.556%
       and 0.305% at the top fed at its taps (run R3); current density
       at most 52% of the limit
   * - R11
     - 2.3 mm from the partition's ``clk`` pin to the south ADC registers and
       about 4,700 flops at a fanout of 8 give a tree of 1.7 to 1.9 ns, not
       the 1.5 ns first planned.
     - minor
     - 1.9 ns is carried, for a far insertion of about 4.5 ns against
       5.1 ns (8.1, 10.7).
     - Flat insertion and skew script on the first routed layout
     - insertion 2.032 to 2.202 ns and skew 0.170 ns flat at the slow
       corner (run FL3)
   * - R12
     - The delay loop count left out the step path. A step that needed a
       new SRAM address arrived about two cycles after the fine offset wrap.
     - minor
     - With the fix of R1 a step moves only the selector, in the same cycle
       as the wrap, and both paths are counted (3.6, 4).
     - Latency test in tests/latency (shared loop at most 18 cycles, delay
       loop at most 20)
     - passed: 14 and 15 cycles
   * - R13
     - A partition of 34,000 cells at four lanes and 26,000 at three would
       lead to three lanes and 390 Mb/s, although 34,000 cells is well within
       what one level can sign off.
     - minor
     - No change. The requirements accept 2 to 4 lanes after trial
       synthesis, so ``LANES`` is set to come nearest 28,000 cells per
       partition, with four kept when two counts are equally near. The
       throughput goal follows ``LANES`` (10.1).
     - Cell counts of the first synthesis in runs/
     - done: 23,376 and 13,939 cells (runs/sizing.rst)

3. Second review
================

A second reading of the plan against the requirements gave the six cases
below. Each was first run as a directed bench run on the design as it then
stood (commit f0c4896), and the design was changed at the cause where the
run failed. The status names the run and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - S1
     - The coarse offset is set in words of two symbols, so an aperture can
       be left one symbol out of line. Where that aperture is the
       reference, its tracker holds and the decisions follow the other
       three, so it never aligns. An aperture back from a fade became the
       reference at once with a stale offset.
     - serious
     - The reference changes only when it stops being usable, or when its
       expected level falls below a quarter of the strongest joined
       aperture's. Apertures that fill before any weight is computed
       acquire together; a later one adds nothing until its first weight,
       while its tracker pulls in. Weight loads halve or double at most
       (3.7, 3.8, 5.1).
     - ``ref_offset`` (aperture 0 one symbol late), ``ref_fade`` (return
       at a stale offset), ``slow_tx`` (acquisition at 500 ppm)
     - failed before the fix; ref_offset passes at seed 1 after it. Open:
       16 of 20 seeds of ref_offset and 19 of 20 of ref_fade pass, and
       none where the late aperture fills first; three attempts at the
       cause are recorded in runs/alignment.rst, none adopted
   * - S2
     - A ring reset after the core captured a write request cleared the
       node's address and data, so the core wrote 0 to address 0, and a
       core reset could clear read data under the ring's sample.
     - serious
     - The holding registers of an access have no reset and stay until the
       other side's synchronizer has emptied, so an interrupted write takes
       effect whole or not at all (5.2, 5.3).
     - ``ring_reset_write`` sweeps a ring reset over a core write at
       aperture 1 and at the top node
     - the bench run passed before and after, since a cleared frame became
       a read of address 0; a scratch check of register stability failed
       before the fix and passes after. No bench run covers the read side
   * - S3
     - A write still requested when a second core reset ended was served
       again and cleared the new ``STATUS.reset``, so the host never saw
       the second reset.
     - serious
     - A request already high when the core leaves reset is answered with
       ``error`` and not carried out (5.3).
     - ``reset_repeat``
     - failed before the fix, passes after it
   * - S4
     - Erased samples of the strongest aperture entered the sum as zeros
       while the slicer's levels fitted the full sum, so outer symbols were
       decided as inner ones although three apertures were clean.
     - serious
     - An erased interpolant adds exactly 0, and the slicer rescales each
       lane by the expected level of the apertures not erased in it
       (3.8, 3.11).
     - ``strong_gap`` (amplitudes 1.73 : 1 : 1 : 1, gaps of 3 to 7 cycles
       on aperture 0)
     - failed before the fix (11 decision errors), passes after it
   * - S5
     - A node waiting for a core held in reset could not be passed, so a
       long core reset stalled the ring and frames were lost.
     - serious
     - Each node sees its core's ready flag and refuses frames to a core in
       reset at the latency of a passing frame, with ``error`` (5.3).
     - ``ring_core_reset`` (core reset of 600 ring cycles)
     - failed before the fix, passes after it
   * - S6
     - The plan gave two rules for the buffer's write pointer.
     - minor
     - None needed: the specification already lets the pointer advance in
       every cycle and write an erased word without ``adc_valid`` (3.2).
     - ``gap_timing`` (ten-word offset, ten-cycle gaps)
     - passed on the design as it stood

4. Third review: outline at 63% and 68%
=======================================

The plan was changed to bring both levels to the specification's
utilizations: the combiner's lane sums became two pair sums, long lines
leave the strip on TopMetal1 and run on TopMetal2 over the partitions, the
top grid keeps two TopMetal2 bus pairs, and the outline was derived again.
A reviewer given only the requirements and the changed plan gave the six
cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - T1
     - The gaps between a partition's straps hold about 98 TopMetal1
       tracks, but 166 north-edge signals of ``u_ap0`` have far ends beyond
       its column, so the lines that cannot leave the strip fall back into
       it.
     - serious
     - No change of the plan: only the longest lines need to leave the
       strip, and the rest route in it. The plan now states the crossing
       count and the measured use (7.3).
     - Global and detailed route of the top
     - done: R5 used 2.6% of the top's TopMetal1 tracks, no edge beyond
       its tracks, no router violation
   * - T2
     - The top's share of the drop (0.6%) is not derived for two TopMetal2
       bus pairs, and buses wide enough by hand estimate would take most
       of the strip's TopMetal2.
     - moderate
     - The top's drop is taken from the sign-off IR run on the routed
       layout, with the ten taps as the only sources (9.3, 10.8).
     - Sign-off ``ir`` of the top, grid analysis at 1.25 times the power
     - done: 0.295% VDD and 0.249% VSS in run W7, within 0.6%
   * - T3
     - The trunk and flight lengths in 10.7 and 7.1 were those of the old
       outline (2.1 mm north, 1,890 um down).
     - minor
     - Derived again on the new outline (3.9 mm trunk, 1.9 mm inside a
       partition, 1.3 mm flight).
     - Flat timing, insertion and skew
     - done: insertion 2.285 to 2.673 ns, skew 0.387 ns at the slow
       corner (flat script on R5)
   * - T4
     - The die's width did not follow from four partitions, three
       channels and margins of 19.2 um; the strip holds 45 whole rows; a
       partition row moves the strip by 1.5 points, not 3.
     - minor
     - The margins are whole sites set by the die's width, the strip's rows
       are stated, and the row's weight is corrected (10.1).
     - Floorplan checks on the routed layouts
     - done: both levels within a point of 63% and 68%
   * - T5
     - The layer table left out the top's Metal4 and Metal5 mesh, and 9.1
       still gave TopMetal1 over the partitions to the partition alone.
     - minor
     - Both corrected (7.3, 9.1).
     - Floorplan check of the layers
     - done
   * - T6
     - The power estimate of 200 to 300 mW left almost nothing for the top
       beside four partitions at 60 mA each.
     - minor
     - The estimate is replaced by the measured power of each level (9.4).
     - Sign-off ``power`` of both levels
     - done: 61.9 mW a partition and 270.2 mW for the block in run W7

5. Fourth review: acquisition on the reference and normalized loops
===================================================================

Alignment attempt 4 changed the plan: the reference acquires alone, every
other aperture joins on its first computed weight of at least half of
``WINIT``, the partitions send their applied weights on ``wsmp_weight``,
and the Gardner detector and the slicer take the lane sums over the weight
sum. A reviewer given only the requirements and the changed plan gave the
twelve findings below. Each has a run of its own. The review runs (R1 to
R6) are ``make review_runs`` (testbench record, run B9).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - U1
     - The slicer's levels move on a fade and, with unequal amplitudes, on
       a join or a weight load, since the normalized sum is the weighted
       mean of the apertures' levels.
     - major
     - No change: the gain follows the amplitudes within three edges, and
       the weights follow at the next load.
     - ``unequal_amplitudes``, ``fade_step``, ``join_leave``
     - done: no error added by a 6 dB step, a join or a leave; 0 to 2
       errors a run, 4 allowed
   * - U2
     - The detector's gain still goes with the square of the amplitude, so
       a weak reference alone pulls in more slowly; only a slow transmitter
       was run.
     - major
     - Release 1.4 divides each lane by its level (specification 3.11),
       so once the reference's first estimate is in, the detector's
       samples no longer follow its amplitude.
     - ``weak_slow_tx``, ``weak_fast_tx`` (reference alone at -6 dB)
     - done in release 1.6 with the gain loop's mend (section 11, D1):
       ``weak_slow_tx`` and ``weak_fast_tx`` 0 decision errors on every
       seed (run R16). Releases 1.4 and 1.5 made 0, 1 and 3 and 1, 0 and
       0 (533 to 1,460 in 1.3), 4 to 390 cycles after alignment
   * - U3
     - The alignment of the reciprocal with the lane sums is not shown in
       registers, nor that an aperture out of the sum sends weight 0.
     - major
     - None needed: the weight register leads the samples by one edge and
       the sum and table take that edge (specification 3.11).
     - ``weight_probe`` with 400 forced weight loads, and a check of the
       weight port in every cycle
     - done: 0 of about 60,000 lanes a seed outside the table's error; 0
       weights on the port out of the sum
   * - U4
     - The reciprocal's range, rounding and the zero sum are not given.
     - minor
     - Stated in the specification (3.11).
     - Sweep of every weight sum 0 to 1020 (``tests/recip``)
     - done: worst 1.367%, mean 0.417%, exact at powers of two, rw 128 and
       sw 11 at 0
   * - U5
     - ``WINIT`` both weights the reference and sets the join threshold;
       an aligned but noisy aperture never joins and nothing says so.
     - major
     - The estimator now takes the written ``WINIT`` for an aperture that
       has not joined, as the specification says (commit 8a28e59). No
       status flag for a held-out aperture was added.
     - ``noisy_join``, ``early_join``
     - done for the threshold (joins at 41, 42, 37 after ``WINIT`` 40);
       the held-out flag ``held_out`` came with release 1.3 (section 7)
   * - U6
     - The reference may fade before any other aperture has joined; a
       weight may reach 0; a returning aperture is not described.
     - major
     - None needed: the next usable aperture becomes the reference at
       ``WINIT``, the step limit keeps every weight at 1 or more, and a
       returning aperture starts again from ``WINIT``.
     - ``early_ref_fade``, ``zero_weight``, ``leave_return``
     - done in release 1.4 by the weight cut of a lost signal
       (specification 3.7, attempt 3): ``zero_weight`` 0, 0 and 0
       decision errors (8, 0 and 0 in 1.3)
   * - U7
     - Reset values of the new registers are not given, and an unknown
       value in the detector's path would stay in the loop filter.
     - major
     - Every new register has an asynchronous reset (specification 5.1).
     - ``make reset_x``, ``make scan_shift``, ``make reset_sweep``
     - done: control outputs known 400 cycles after reset from an all-X
       start; W10 passes the four-state checks on both netlists and the
       scan shift
   * - U8
     - Timing at 130 MHz of the new slicer stages and of the weight path
       across the boundary is not shown.
     - minor
     - None in the plan; the layout decides.
     - Sign-off timing of both levels and ``make flat``
     - done: top +0.063 ns, partition +0.174 ns, flat +0.276 ns at the
       slow corner (W10); in release 1.2 top +0.162 ns, partition +0.420
       ns, flat +0.244 ns (W12)
   * - U9
     - The loop latencies are stated, not measured.
     - minor
     - Measured by the latency probe, whose 31-cycle reading of attempt 3
       is explained in the alignment record.
     - ``make latency``
     - done: shared loop 15 cycles (18), delay loop 16 (20); RTL only
   * - U10
     - The host cannot see the join state, the computed weight or an
       empty sum.
     - minor
     - No change of the register map in this release. A held-out
       aperture reads usable in its ``STATUS`` and 0 in ``WEIGHT``; a flag
       of its own is open (U5).
     - ``noisy_join`` reads ``STATUS`` and ``WEIGHT``; in release 1.3
       ``status_bits`` reads ``in_sum`` and ``held_out``
     - done in release 1.3: ``in_sum`` shows whether the aperture is in
       the sum (section 7); the computed weight and an empty sum are
       still not shown
   * - U11
     - The top's growth, the new boundary pins and the power of the new
       multipliers are not carried into the outline and the grid.
     - minor
     - The strip is sized again with the measured repair growth (16%),
       and the grid analysis is run on the release layouts.
     - Floorplan checks, sign-off ``goals``, ``make grid``
     - done in release 1.2: die 4.724 mm2 against the goal of 4.8 mm2;
       strip 68.2% and partition 62.6%; drop 1.109% of 2% and partition
       current density 60.0% of 70% at 1.25 times the power (W12); in W10
       the die was 4.848 mm2
   * - U12
     - The evidence covers only nominal RTL cases.
     - note
     - The review runs, the release run and its own checks.
     - ``make signoff`` on a clean checkout
     - done: W12, both levels signed off (in W10 the top failed DRC in
       the port-buffer band and missed the die's goal)

6. Fifth review: slot slicer and the join rule
==============================================

Release 1.2 changed the plan twice. The slicer forms its lane gains and
soft products in two slots, for the lowest and the highest on-time lane of
a cycle, and reads each slot's level scale one edge early with the
table's write forwarded (specification section 3.11). The weighting takes
an aperture out of the sum in a cycle with a skipped interpolant for 255
cycles after it joins, since the scale table does not yet hold its level
(specification section 3.8). A reviewer given only the requirements and
these two sections gave the eight findings below, on the rule as it was
then, which opened the window at any rise of the weight. Each has a run of
its own. The runs R2 to R8 are ``make review5_runs``, which drives the
testbench from a wrapper top with forces on the design (skips on one
aperture after a join, the rule switched off, labels disagreeing), and
their figures are those of commit 884cb03.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - R1
     - With a single on-time lane both slots name it, and the gain counts
       it twice.
     - fault
     - The RTL leaves slot 1 empty then. The specification now says so.
     - ``make slicer_slots``: about 25,000 cycles with one on-time lane
       in each of three seeds
     - done: 0 mismatches against the slicer of release 1.1
   * - R2
     - In a leave cycle every lane is scaled by the apertures left in the
       sum, which is exact only where the leaving aperture's amplitude is
       that of the others, and a lane with another aperture erased reads
       a table with the leaving aperture's level.
     - fault
     - Release 1.4 removes the table and the rule and divides each lane
       sum by the level of the apertures present in it (specification
       3.9 and 3.11). The partition's ports are unchanged.
     - ``r2a`` (joiner at three times the reference's amplitude, forced
       skips), ``r2b`` (three equal apertures, reference and joiner
       skipped together), each with the rule on and off
     - done in release 1.4: ``r2a`` 1, 0 and 2 decision errors, outer
       level 94.3 to 95.1 in leave cycles (60 to 77 errors and 52 to 61
       in 1.3); ``r2b`` 0 and 0
   * - R3
     - A fade, a fall of another aperture's level or a step of the
       amplitude leaves the table stale in the harmful direction.
     - fault
     - Release 1.4 has no table: each lane takes its level at the edge of
       its sum (attempt 1). A fade changes sum and level together. An
       amplitude step still moves the levels until the stepped aperture's
       next block end.
     - ``r3_fade`` (one of three apertures fades, another erased),
       ``r3_step`` (amplitude doubled)
     - fade done in release 1.4: 94% and 99% of the clean level, no
       error. Step done in release 1.6: ``r3_step`` 0 and 0 decision
       errors (run R16), where releases 1.4 and 1.5 made 1 and 2 in the
       stepped aperture's erased lanes, whose outer symbols read soft 57
       to 63 while its ``ar`` was stale
   * - R4
     - The reference is exempt, so a new reference's erased lanes read a
       stale table, and the sum can empty when the reference is lost.
     - fault
     - Release 1.4 removes the rule, so no window exempts the reference
       and the sum no longer empties at a handover.
     - ``r4`` (reference cut off while the others' windows are forced
       open), rule on and off
     - done in release 1.4: weight sum 0 in 0 cycles, 112 symbols
       without a decision, as with the rule off (2 cycles and 115 in 1.3)
   * - R5
     - Any rise of a weight re-arms the window, so with noisy weight
       loads it never closes and costs diversity.
     - risk
     - The window now opens at a join only (commit 3e97a5a).
     - ``r5_steady`` (four apertures, 0.2% skips), ``r5_scint`` (20%
       scintillation); ``join_ap1`` to ``join_ap3`` (each aperture leaves,
       joins again and is skipped in its window; they fail with the rule
       removed)
     - done: window open 0% of the cycles in steady state (14 to 26%
       before), soft rms and errors equal with the rule off
   * - R6
     - At most two on-time lanes is not shown for resets, test modes or
       partitions whose labels disagree, and a third lane is dropped
       without a flag.
     - risk
     - The assertion checks from the first reset on, so sign-off's gate
       runs from all-ones state pass. No status bit reports a third lane.
     - ``make reset_sweep``; ``r6_label`` (one partition's labels forced
       to the other phase for 20 cycles)
     - no trip in the sweep's 1,128 points; ``r6_label`` is seen only by
       the simulation's assertion (21 messages) and slips the stream by 42
       symbols. Release 1.3 adds ``STATUS.third_lane`` (section 7), which
       the ``third_lane`` run sets. From release 1.4 ``r6_label`` passes
       only where it reads the bit set (``STATUS`` 0x3f20 after the forced
       cycles), and fails with the bit forced clear
   * - R7
     - The slot-scale read and the partition's weight path may not close
       at 130 MHz, and a stage added for them would cost loop latency.
     - risk
     - Both close without a stage.
     - Sign-off slack of both levels; ``make latency``; ``r7_forward``
     - done: slot-scale paths +0.162 ns at the top's worst, partition
       +0.420 ns; loops 15 and 16 cycles; 501 forwarded reads exact
   * - R8
     - One-cycle drops may disturb the Gardner detector, the trackers and
       other readers of the aperture's activity.
     - question
     - Only the combiner's empty flag, the slicer's weight sum and the
       ``WEIGHT`` register read it.
     - ``r8``: ``r2a`` with the rule on and off
     - answered in release 1.4, which has no one-cycle drops: timing
       error, loop filter and fine offset rms equal with the forced rule
       on and off in all three seeds (error rms 11,554 to 11,697; 1.3 had
       one tracker at 1,572 against 2,449)

7. Sixth review: combining status bits
======================================

Release 1.3 adds the status bits ``in_sum`` and ``held_out`` to each
aperture's ``STATUS`` and ``third_lane`` to the top's, as a functional ECO
on release 1.2 (interface specification, section 4). A reviewer given only
the requirements and the changed sections of the specification reviewed
the bits before the RTL patch was written, and gave the ten findings below.
The specification was then changed as the table says, and each finding has
a run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - S1
     - ``third_lane`` is set only by a cycle with three on-time lanes,
       which no port can cause, and the slicer's assertion reports that
       cycle, so the set, its clear and its reset are not verified.
     - major
     - The interface specification now says that the bit is set only
       where the partitions' labels disagree. The test forces them.
     - ``third_lane`` among the fifth review's runs (``make
       status_runs``): one partition's labels forced for 705 cycles; set,
       W1C, a clear meeting a set, ring and core reset
     - done: set on the edge of each of the 705 cycles, and 705 assertion
       messages
   * - S2
     - The lost lane is not defined: with lanes 0, 1 and 2 on time, lane
       1 is lost, and it still carries a decision.
     - minor
     - Specified: each lane between the two slots carries a soft symbol
       of 0 and, where decided, the code of a soft 0 (2).
     - ``third_lane``: each lane between the two slots in every cycle with
       more than two on-time lanes, two edges later at the slicer's outputs
     - done: 1,410 lost lanes, each with soft 0 and code 2; only the
       pattern of four on-time lanes occurs, and none with ``empty_k``
   * - S3
     - The set rule of ``held_out`` could be read against the register
       ``wu`` or the value that it loads, one edge apart.
     - minor
     - Specified as ``held_out or (ap_usable and (leave or wsel = 0))``
       with the ``ap_usable`` that forms ``wsel``, so the reference never
       sets it at start.
     - ``status_bits`` (judged, in the ``registers`` run) and
       ``status_edges`` (probe, every edge against the model)
     - done: the reference at start never sets it; 0 misses in three
       seeds
   * - S4
     - ``in_sum`` follows ``ap_usable`` one edge late, so a read can show
       ``in_sum`` set on an aperture that is no longer usable.
     - minor
     - Specified as ``wu != 0`` with the lag stated.
     - ``status_edges``
     - done: ``in_sum`` falls one edge after ``ap_usable``
   * - S5
     - A reference named after another aperture became usable enters the
       sum two edges later, and ``held_out`` sets meanwhile.
     - minor
     - The case is listed with its edges (E+1, E+2; ``in_sum`` from E+3).
     - ``status_start`` (judged) and ``status_edges``
     - done: sets at E+1 and E+2, ``in_sum`` from E+3
   * - S6
     - A clear that the core accepted acts even where a ring reset drops
       its frame.
     - minor
     - Specified: such a write still acts, and the host reads ``STATUS``
       before it repeats a clear.
     - ``status_resets``: a clear cut by a ring reset in its first ring
       cycle, and one cut three cycles before its reply
     - done: the first has no effect, the second acts though its frame is
       dropped
   * - S7
     - "The first read after a core reset" is ambiguous for a read
       accepted before the reset that returns after it.
     - minor
     - Specified as the first read that the core accepts after its reset.
     - ``status_resets``: the first read served at each node after a core
       reset
     - done: 0 in the three bits with ``STATUS.reset`` set; a read
       accepted before the reset that returns after it is not run
   * - S8
     - The cycle in which a live bit is taken, and the edge on which a
       clear acts, are not named.
     - minor
     - Specified: the word is that of the accepting cycle, and the clear
       acts on the edge that ends it.
     - ``status_edges``: each returned read against the model's word in
       its accepting cycle
     - done: 0 misses
   * - S9
     - ``WINIT`` written 0 while the reference has not joined is not
       described.
     - minor
     - Specified: the weight before the first load follows ``WINIT`` in
       each cycle, so ``held_out`` sets from the edge after the write.
     - ``status_start``: ``WINIT`` written 0 for the reference before its
       first load
     - done: ``in_sum`` 0 and ``held_out`` set until the first load
   * - S10
     - A host that clears ``STATUS`` by writing 0xFFFF clears the new
       sticky bits unread, and a start procedure that waits for every
       ``in_sum`` never ends if an aperture never joins.
     - risk
     - The interface specification and the integration notes say to
       write 1 only to the bits being cleared, and that such a wait needs
       a time limit.
     - ``status_bits``: writes of 0, 0x0008 and ~0x0040 while
       ``held_out`` is set
     - done: the bit stays set, and 0x0040 clears it

8. Seventh review: level normalization
======================================

Release 1.4 divides each lane sum by the lane's level and removes the
scale table and the join rule (specification, sections 3.8, 3.9 and
3.11). A reviewer given only the requirements and the changed sections,
with a bit-exact model of its own, gave the six findings below before the
RTL was written. The specification was changed as the table says. The
runs are ``make review8_runs``, and the figures are those of release
1.4's RTL (commit af4f7bc).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 24 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - V1
     - An aperture faded by 30 dB for 2,000 cycles keeps ``amp`` at 3, so
       the returning signal saturates the shifted sum at every level, every
       symbol is decided as an outer one and no block ends again.
     - fault
     - Floor ``AMP_MIN`` on the level, a faded non-reference aperture
       leaves the sum, a saturated shifted sum takes the weight-sum path
       (attempt 1). A lane that holds a reference below the floor keeps
       the weight-sum path, and ``ar`` crosses the floor only with an
       estimate whose block followed one above it (attempt 2, 3.7, 3.9).
     - ``deep_fade_one``, ``deep_fade_all``
     - done: ``deep_fade_one`` 0, 0, 0 and ``deep_fade_all`` 0, 0, 0
       decision errors (468, 40, 30 with the floor on the level alone;
       2, 7, 10 after attempt 1)
   * - V2
     - An amplitude step moves the levels a second time at the next block
       end (10.6 errors against 2.9 on the weight sum).
     - risk
     - The amplitude register slews by 1/32 an edge.
     - ``step_one``, ``step_all``
     - done: 0 errors in every seed
   * - V3
     - A weak reference's first estimate steps its lanes from its
       amplitude to 110, and the gain starts from the wrong value.
     - risk
     - The gain loads 1192 where the decisions move to the level path
       (attempt 1), taken from stage 1 at edge 8 so that the first
       level-path samples meet it (attempt 2, 3.11).
     - ``weak_reference_6db``, ``weak_reference_12db``
     - done: -6 dB 0, 1 and 3 errors, -12 dB 3, 2 and 2 (4 allowed; 5 in
       every seed after attempt 1), 0 in the 200 cycles after the restart
       load
   * - V4
     - In a fade of every aperture the normalized samples are noise at
       full loop gain, which the integrator takes in.
     - risk
     - The floor keeps faded lanes on the weight-sum path.
     - ``long_fade``
     - done: 0 decision errors in each seed
   * - V5
     - The level path of the slicer's first stage may not close at
       130 MHz.
     - risk
     - The combiner registers the level's exponent and mantissa at
       edge 7.
     - Layout timing
     - done: sign-off setup +0.276 ns at the top (run W16)
   * - V6
     - With no active aperture at a handover, ``empty_k`` was not defined.
     - question
     - Defined as set where no active aperture is present.
     - ``empty_handover``
     - done: lanes empty and gain held in both cycles, 0 errors

9. Eighth review: floor, signal loss, spares and output loads
=============================================================

A second reviewer, given the requirements and the sections changed after
the seventh review (3.7, 3.8, 7.4 and 10.9), gave the findings below.
T2, T9 and T10 changed the design. The trace of the remaining misses that
followed (section 8, V1 and V3) changed 3.7, 3.9 and 3.11 again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - T1
     - Every aperture fades and the reference stays faded. The returned
       apertures estimate against decisions from its noise and do not
       rise above the floor, and the reference is never handed over.
     - fault
     - Proposed: step the reference at its block ends while it is below
       the floor and no joined aperture has a level.
     - done in release 1.6 by the dark step (section 11, D4):
       ``faded_reference``, ``dark_reference`` and
       ``dark_reference_fade`` fail on 1.5 and pass on 1.6 (runs FD1 and
       R16)
   * - T2
     - A lone reference returns with ``ar`` at 7, crosses the floor while
       ``amp`` is 110, and its lanes read 6.9 times the level for 69
       edges (8.4 errors in the reviewer's model).
     - fault
     - ``ar`` takes ``amp`` at once below the floor (3.7), since V1's
       attempt 2 only from a second estimate above it.
     - done: in the RTL and the model; ``deep_fade_all`` 0 errors
   * - T3
     - The cut misses a reference that never joined (40% of the level)
       and an aperture that fades in the 26 cycles before its join load.
     - fault
     - Proposed: cut every aperture in the sum and skip a join load that
       meets a lost signal.
     - release 1.5 skips every load while the run register holds two:
       ``first_load_fade`` and ``cut_load_skip`` fail on 1.4 and pass on
       1.5 (run F1). The reference's cut is open: ``reference_cut`` fails
       on 1.4 and 1.5, for the next base revision
   * - T4
     - False cuts come once in 1,200 cycles at an amplitude of 16.
     - minor
     - The rate is to be given in 3.7.
     - done: 3.7 lists the false cuts by amplitude (run F1)
   * - T5
     - A handover may pick a joined aperture below the floor for an edge.
     - minor
     - Proposed: pick the joined aperture with the largest level.
     - done in release 1.6 (section 11, D5): ``floor_handover`` and
       ``floor_handover_40`` fail on 1.5 and pass on 1.6 (runs FD1 and
       R16)
   * - T6
     - Utilization with the spares lies near the top of its tolerance.
     - risk
     - Measured on the 1.4 layouts, and the partition's estimate now
       counts its spares (outline record, section 9).
     - done: partition 62.4% and 62.5%, strip 67.7% and 68.5% (run W16)
   * - T7
     - Spare flops have tied clocks and no chain.
     - question
     - Sign-off's items passed on run SP1; an ECO that uses one must
       stitch it.
     - stated
   * - T8
     - The only spare buffer is buf_2, and the port-buffer band has no
       spares.
     - risk
     - Proposed: a buf_8 in the top's groups and groups in the band.
     - open: a base-layer change, not run
   * - T9
     - ``wsmp_active`` and ``mbist_fail`` carry 20 and 40 fF against 104
       and 181 fF on the last top.
     - fault
     - Loads read again from the release 1.4 top (run O6).
     - done: ``wsmp_active`` 105 fF and ``mbist_fail`` 245 fF set
       (specification 10.9)
   * - T10
     - Hold of the partition-to-strip paths at the fast corner with the
       larger port buffers is not shown.
     - question
     - Flat timing found the shift-mode inputs 0.07 to 0.13 ns below the
       flow. Delay cells on those inputs and hold margins of 0.12 ns at
       the top and 70 ps in the partition.
     - done: flat hold +0.070 ns in every mode and corner (run W16)
   * - T11
     - The 100 um and 150 um reaches are not derived.
     - minor
     - Taken from the release request.
     - stated

10. Ninth review: fixes of release 1.5
======================================

Release 1.5 is a metal-only ECO on the spare cells of release 1.4. Its
proposed changes were the weight cut of the reference and a load skipped
on a lost signal (T3), the handover to the joined aperture with the
largest level (T5), a stepped reference (T1), a refresh of ``ar`` within
a block (R3, attempt 2), the detector input after the gain (U2, attempt
2) and a run for the false-cut rate (T4). A reviewer given only the
requirements and those changes with the sections that they touch (3.7
to 3.9, 3.11, 5.1 and 7.4) gave the findings below. Only the load skip
fits the spares, so release 1.5 carries it alone, and the other changes
stand as measured patches for the next base revision (release notes,
section 5). The runs are ``make findings`` (run F1), the review runs on
the patched sources and the patches' own runs (run RX1).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - X1
     - A joined aperture fades ten cycles before its load. The load goes
       ahead because only an unjoined aperture's load was to be skipped,
       and the step limit takes the weight from the cut value 4 to 9.
     - minor
     - Every load is skipped while the aperture is usable and its run
       register holds two, joined or not (3.7).
     - done in release 1.5: ``cut_load_skip`` keeps the cut weight 15
       (31 on release 1.4)
   * - X2
     - The port of a reference that has not joined shows the live
       ``WINIT``, so the interpolant that completes the run is weighted 64,
       not 4, unless the port's cut takes the reference too.
     - minor
     - The base-revision patch cuts the port's weight of the reference on
       the same edge.
     - open with the reference cut: ``reference_cut`` fails on 1.4 and
       1.5 (run F1), passes with the base-revision patch (run RX2)
   * - X3
     - A reference that never meets the join test joins at the cut, and
       after a handover stays in the sum at its own weight, where 1.4 took
       it out.
     - question
     - Intended: its weight then follows its own estimates. Stated in the
       base-revision patch.
     - open with the reference cut
   * - X4
     - Two copies of ``WINIT`` disagree once the host lowers it in traffic,
       so the cut takes a quarter of the weight in use.
     - question
     - The base-revision patch cuts the weight in use.
     - open with the reference cut
   * - X5
     - The shortcut for ``vmax`` above 0 (the strongest aperture is not the
       reference) is not equal to the rule in two cases: a joined
       aperture that joined one edge ago, and no qualifying aperture.
     - minor
     - The rule and the patch form the strongest aperture from the
       reference with a strict comparison, so both cases keep the rule of
       release 1.4. Runs for both cases.
     - done in release 1.6: ``join_handover`` and ``unjoined_handover``
       pass on 1.5 and 1.6, and the handover to the strongest aperture
       (section 11, D5) passes ``floor_handover`` (runs FD1 and R16)
   * - X6
     - A real signal below the floor on the reference (amplitude 12) is
       replaced by noise for 6,144 of every 8,192 cycles while the others
       stay faded.
     - fault
     - Base revision: run the timer only while the reference's blocks show
       no signal.
     - done in release 1.6 by the dark step (section 11, D4): a signal
       at amplitude 6 or 12 is kept, with no move in 20,000 cycles on four
       seeds, and one at 4 reads as dark (specification 5.1)
   * - X7
     - If the first reference's signal returns first, recovery takes about
       7,250 cycles instead of 1,100.
     - risk
     - None within a timer. To be stated with the base-revision fix.
     - done in release 1.6 by the dark step (section 11, D4): the first
       returned aperture takes over within three counts, 698 to 930
       cycles after its light returns (specification 5.1)
   * - X8
     - A returned signal needs up to 1,480 cycles to cross the floor,
       which leaves 570 cycles of 2,048 to acquire.
     - risk
     - Base revision: a dwell of three of the new reference's block ends
       and a measured acquisition.
     - done in release 1.6: the dark step keeps a new reference with
       light, whose ``g`` falls below 16384 within 20 cycles, while its
       amplitude register climbs to the floor (specification 5.1);
       ``faded_reference`` passes (run R16)
   * - X9
     - The mid-block update lets ``ar`` cross the floor on a mixed
       estimate (45 where the signal is 110), which V1 forbids.
     - fault
     - Attempt 3 applies the floor rule per window of 64 symbols.
     - open: attempt 3 measured (run RX1)
   * - X10
     - The half-block refresh shortens the stale time by less than half.
     - minor
     - None in the logic; rerun.
     - attempt 2: ``r3_step`` 1 and 4 errors; attempt 3: 0 and 0 (2
       errors over seeds 3 to 8, against 3 on 1.4)
   * - X11
     - The mid update in the first block sets the first level during
       pull-in.
     - question
     - Run the weak runs with the R3 patch.
     - attempt 3: ``weak_reference_6db`` and ``12db`` no worse than 1.4
   * - X12
     - The refresh needs about 16 flops and 16 multiplexers near the
       estimator, where about four groups lie.
     - fault
     - Moved to the next base revision.
     - open: attempt 2 needs 14 flops, attempt 3 34 (run RX1)
   * - X13
     - The detector input after the gain gives ``t`` of 32 for a symbol of
       level 1, not 55, a third of the loop gain.
     - fault
     - The product is scaled by 55 / 2^17 (attempt 2).
     - attempt 2: ``weak_slow_tx`` and ``weak_fast_tx`` 0 errors in every
       seed
   * - X14
     - The gain product exists only for the two on-time slots; the
       mid-symbol samples need more multipliers.
     - fault
     - Base revision.
     - open: four per-lane multipliers, 4,771 cells, and the path misses
       the period by 0.87 ns in synthesis
   * - X15
     - In a fade of every aperture the gain lifts noise to full scale and
       reopens V4.
     - fault
     - Attempt 3 takes the scaled input only until the lanes first move to
       the level normalization after a start.
     - attempt 2 failed ``deep_fade_all`` (484 to 1,239 errors);
       attempt 3: 0 errors there and in every weak run (run RX1)
   * - X16
     - At amplitude 110 a false cut is far rarer than a run can see, and
       the rates at 16 and 32 mean nothing without the noise.
     - question
     - The run reports the noise mean, the share of interpolants below
       ``ar >> 2`` and the cuts at each amplitude (3.7).
     - done: ``false_cuts`` runs (run F1)

11. Defects of release 1.5
==========================

Six defects of release 1.5 are seen at the block's ports and the ring
registers. Each is mended in release 1.6, and each has a bench run in
``make findings`` that fails on release 1.5 with its own message and
passes on release 1.6 (release notes, section 6.2). The defects are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - D1
     - Runs of 24 outer or 48 inner symbols every 600 symbols drive the
       slicer's gain until outer symbols read below 64 or inner ones
       above it, since ``err`` is zero only on average over equiprobable
       levels.
     - serious
     - Each symbol adds the decision-directed error to the blind one,
       ``t_k - 2 |soft_k|``, with the step ``(err * g + 1024) >>> 11``
       (3.11).
     - done in release 1.6: ``gain_outer_runs``, ``gain_inner_runs`` and
       ``gain_random`` 34 to 201 decision errors on 1.5, none on 1.6
       (runs FD1 and R16)
   * - D2
     - An aperture whose amplitude register slews across ``AMP_MIN``
       stays active with a level of 0 for one edge, because ``in_sum`` and
       the level read the register one edge apart.
     - fault
     - The level is formed from ``au``, registered beside the weight
       port register (3.8).
     - done in release 1.6: ``floor_exit`` 8 to 13 errors in ten fades on
       1.5, none on 1.6 (runs FD1 and R16)
   * - D3
     - Each change of reference moves every tracker's offset early by the
       gap between the Gardner detector and the trackers' correlators, so
       the common offset walks to the end of the range after repeated
       fades.
     - serious
     - The tracker filter carries its remainder, and the reference's
       tracker returns its offset to 0 (3.6, 5.1).
     - done in release 1.6: ``tracker_walk`` -7.10 samples after 70 fades
       on 1.5, within 0.043 on 1.6, and the 4-sample drift followed (runs
       FD1 and R16)
   * - D4
     - A reference without light is never replaced while no other
       aperture has joined, so no symbol is decided (finding T1).
     - serious
     - A dark reference steps to the next usable aperture in ring order
       after 512 edges with ``g`` at 32768 or more (5.1).
     - done in release 1.6: ``dark_reference``, ``dark_reference_fade``
       and ``faded_reference`` fail on 1.5 and pass on 1.6 (runs FD1 and
       R16)
   * - D5
     - A handover gives the reference to the lowest joined aperture,
       which may lie below the floor with a level of 0 (finding T5).
     - fault
     - The handover takes the joined aperture with the largest level
       where one carries a level (5.1).
     - done in release 1.6: ``floor_handover`` and ``floor_handover_40``
       fail on 1.5 and pass on 1.6 (runs FD1 and R16)
   * - D6
     - ``frm_valid`` and ``frm_data`` fall as soon as ``rst_n`` falls,
       between ``clk`` edges, and the ring output likewise at a ring
       reset.
     - fault
     - The registered stage after each reset synchronizer has no
       asynchronous clear, so each domain enters reset on an edge of its
       own clock (5.2).
     - done in release 1.6: ``reset_link`` fails on 1.5 and passes on 1.6
       (runs FD1 and R16)

12. Defects of release 1.6
==========================

Two defects of release 1.6 are seen at the block's ports, and the
specification's alignment figure did not hold for the reference. Both
defects are mended in release 1.7, and each has a bench run in ``make
findings`` that fails on release 1.6 with its own message and passes on
release 1.7 (release notes, section 5.2). They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - E1
     - A handover to an aperture at a negative whole-sample offset loses
       symbols at zero frequency offset: the new reference's tracker
       returns its offset to 0, the NCO follows it early and drops one
       symbol a sample (4 at -4 samples).
     - serious
     - The reference's tracker returns its offset to the nearest whole
       sample, which its selector keeps, so a change of reference moves
       the NCO by half a sample at most (3.6).
     - done in release 1.7: ``early_handover`` loses 4 symbols on
       seeds 1 to 3 on 1.6 and none on 1.7, ``late_handover`` passes on
       both, ``tracker_walk`` within 0.03 samples after 70 fades (runs
       FD3 and RG17)
   * - E2
     - A first reference with a weak signal (amplitude 6) keeps the
       decisions while no other aperture joins, since its ``g`` lies
       where the dark count holds and the lit apertures' weights form
       against decisions of which one in ten is wrong (finding T1).
     - serious
     - The dark count adds at ``g`` of 16384 or more, an amplitude below
       8, and clears below 12288 (5.1).
     - done in release 1.7: ``weak_first_reference`` fails on 1.6 on
       seeds 1 to 3 and passes on 1.7, where a lit aperture takes over
       840 to 1,348 cycles after the start at amplitudes 6 to 8 (runs
       FD3 and WR1)
   * - E3
     - Specification 5.1 gave the apertures' alignment to each other as
       0.055 samples, which the reference, placed by the Gardner
       detector, does not meet.
     - minor
     - One figure for every aperture against the reference, with the
       pulse shape: 0.14 samples for roll-off 0.35 to 1.0 (5.1).
     - done in release 1.7: ``alignment_spread`` at roll-off 0.35, 0.5
       and 1.0 on three seeds, largest 0.087, 0.096 and 0.137 samples
       (run AS1)

13. Defects of release 1.7
==========================

Four defects of release 1.7 are seen at the block's ports, two from the
return of a new reference's offset to its nearest whole sample and two
from a reference judged by its gain alone. All four are mended in
release 1.8, and each has a bench run in ``make findings`` that fails on
release 1.7 with its own message and passes on release 1.8 (release
notes, section 3.2). They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - F1
     - A handover to an aperture a fraction of a sample early loses a
       symbol where the NCO's phase lies near its lower limit: the new
       reference returns its fraction to its nearest whole sample, and
       the NCO follows that early move past -0.5 samples only by
       dropping a symbol.
     - serious
     - The reference's tracker returns its whole offset to zero: at once
       where that moves the symbol timing late, and early only while
       lane 0 of the NCO input register is idle or at -0.25 samples or
       above (3.6).
     - done in release 1.8: ``fraction_handover`` loses a symbol on
       seeds 1 to 3 on 1.7 and none on 1.8, where the new reference
       keeps 0.29 samples of its offset (runs FD4 and RG18)
   * - F2
     - Changes of reference round apertures whose fractions cover the
       whole sample walk the trackers a whole sample a round, 3.7 to 6.5
       samples after 64 rounds, and use up the trackers' range.
     - serious
     - As F1: a return to zero leaves no fraction in the common offset,
       and an early return held for room leaves the symbol timing within
       the span of the references' positions (3.6, 5.1).
     - done in release 1.8: ``reference_round`` fails on 1.7 and keeps
       every tracker within 0.733 samples of its place on 1.8, within
       the apertures' skew of 0.75 samples (runs FD4 and RG18)
   * - F3
     - A lone lit aperture below amplitude 8 loses the decisions to dark
       apertures: the dark count on the slicer's gain steps it round them
       whether or not any other aperture has light.
     - serious
     - Each partition measures its light, the mean magnitude of its
       on-time interpolants whatever the decisions, and the reference
       gives way, while no joined aperture carries a level, only to an
       aperture whose light is over four times its own. The dark count
       is gone (3.7, 5.1).
     - done in release 1.8: ``lone_weak_light`` fails on 1.7 and keeps
       the reference at amplitudes 4, 7 and 9 on 1.8 (runs FD4 and LT1)
   * - F4
     - A first reference too weak to decide on keeps the decisions at a
       noise other than the bench's: the dark count's gain threshold
       stands for an amplitude against a noise of 4 only.
     - serious
     - As F3: the comparison of lights needs no threshold on the
       reference's own figures.
     - done in release 1.8: ``weak_reference_noise`` fails on 1.7 and on
       1.8 a lit aperture takes over 1,038 cycles after the start at
       amplitude 12 or 14 and a noise of 8 and at 10 and a noise of 6,
       with no error in the last 12,000 symbols (runs FD4 and LT1; at
       noises of 16 and 18 mended in release 1.9 (G1))

14. Defects of release 1.8
==========================

One defect of release 1.8 is seen at the block's ports, with the cause of
F3 and F4: a first reference too weak to decide on that keeps the
decisions. It is mended in release 1.9, and its bench run in ``make
findings`` fails on release 1.8 with its own message and passes on
release 1.9 (release notes, section 3.2).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - G1
     - At a noise of 16, a first reference at amplitude 28 or 30 against
       three apertures at 110 keeps the reference for good, none of the
       others joins, and 3 to 4% of the decisions are wrong; at 18 the
       same at 30 and 34. Their light is less than four times its own,
       so it is not outshone, and its errors keep the others' noise mean
       above the join bound, so the weak case never acts.
     - serious
     - The reference also gives way to the brightest usable aperture
       where that one's light lies two steps of the float or more above
       its own for 8,193 edges, in which no joined aperture carries a
       level (5.1). The outshone run of 257 edges stays.
     - done in release 1.9: ``unjoined_reference`` fails on 1.8 and
       passes on 1.9, a lit aperture taking over 8,791 cycles after the
       start with no error in the last 12,000 symbols (runs FD5 and DS1)

15. Layout defect of release 1.9
================================

One defect of release 1.9's layout breaks a rule of the kit that the
sign-off command's deck does not report: the top's TopMetal2 supply
buses stand 4 um apart. It is mended in release 1.10 on the routed
layout, and ``make wide_space`` fails on release 1.9's top and passes on
release 1.10's (release notes, section 2.2).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - H1
     - ``maar_dc:drc:rule/TM2.bR``: the four TopMetal2 buses at the
       north edge, 16 um wide on a 40 um pitch, stand 4 um apart over
       the die's width, where the kit asks for 5.0 um beside a line
       wider than 5.0 um over a run of more than 50 um: eight markers at
       y = 1,748, 1,768 and 1,788 um.
     - serious
     - The top's final ECO step trims each bus below the northmost by
       1 um at its north edge, with the northmost row of cuts of the
       TopVia2 arrays on it, so the buses stand 5.0 um apart; cells,
       signal wires and pins stay as routed (9.3).
     - done in release 1.10: ``make wide_space`` fails on 1.9's top with
       the eight markers (run WS1) and passes on 1.10's at both levels
       (runs LY9 and W35)

16. Defects of release 1.10 in the choice of the reference
==========================================================

Two defects of release 1.10 have one cause: while no joined aperture
carries a level, the top chose the reference by comparing lights, and a
light, the mean magnitude of an aperture's samples, counts noise as
signal. They are mended in release 1.11 by the clarity, each aperture's
own signal against its own noise (release notes, section 1.2), and the
two bench runs written from their reports fail on release 1.10 and pass
on release 1.11 (``make findings``, run FD6).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Status
   * - J1
     - ``noisy_reference``: every aperture at 110, aperture 0 at a noise
       of 70 and the others at 16. Aperture 0's light is as bright as
       the others', so it keeps the reference; its decisions, about 9%
       wrong, keep the others from joining, and about 8% of the symbols
       are decided wrong.
     - serious
     - Each partition measures its clarity, the mean magnitude of its
       samples over their mean distance from its own PAM4 levels; the
       dim run and the outshone run compare clarities, the outshone run
       with the light's four times beside (3.7, 5.1).
     - done in release 1.11: the reference moves by the dim run at 8,794
       to 8,800 cycles, and the last 12,000 symbols are decided without
       error (run FD6)
   * - J2
     - ``dark_rivals``: a lone lit aperture at amplitude 7 and a noise of
       4 against apertures without signal at a noise of 40, whose light
       reads two steps of the float above its own. The reference left it
       after the dim run and the symbols were decided from noise.
     - serious
     - As J1: apertures without signal read no clearer than noise alone
       at any noise, below the lit aperture.
     - done in release 1.11: the reference stays on aperture 0 on every
       read of 40,000 cycles at rivals' noises of 12 to 80 (runs FD6 and
       LT2)
