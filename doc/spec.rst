.. ===========================================================================
.. spec.rst : Maar-DC functional and physical specification
.. ===========================================================================

=========================================
Maar-DC diversity combiner: specification
=========================================

1. Design
=========

Maar-DC is the diversity combiner and timing recovery block of a
four-aperture free-space optical receiver. Each optical front end delivers
``LANES`` samples per clock at 520 MS/s. The block aligns the four sample
streams in elastic buffers, interpolates them onto one symbol grid, weights
them for maximal-ratio combining, adds them, recovers symbol timing with a
Gardner detector and a shared NCO, slices PAM4 and passes two soft symbols
per clock to the framer.

It is built in IHP SG13G2 as a top level (``maar_dc``) and one hardened
aperture partition (``dc_aperture``) that is placed four times as
``u_ap0`` to ``u_ap3``. The partition takes its aperture number from the
strap input ``ap_index`` and has no parameter override at the top.

The main figures are listed below.

============================  ==========================================
Item                          Value
============================  ==========================================
Core clock                    ``clk``, 130 MHz (7.692 ns)
Ring clock                    ``ring_clk``, 20 MHz (50 ns), asynchronous
Scan shift                    25 MHz (40 ns) on ``clk``
Sample lanes                  ``LANES`` = 4 (package ``dc_pkg``)
Line rate                     LANES x 130 Mb/s = 520 Mb/s
Soft symbols                  two 8-bit symbols per beat
SRAMs                         12 x RM_IHPSG13_2P_512x16_c2_bm_bist
Corners                       slow_1p08V_125C (setup), fast_1p32V_m40C (hold)
============================  ==========================================

The RTL is frozen at commit aa5dac0 (2026-12-23), after the changes that
the first full layout pass and the second plan review called for. An RTL
change after it needs a reason from a report, a review finding or a
failing test, named in its commit. One change has followed: the combiner's
lane sums are built as two pair sums (commit cb8e870), because the strip
at 68% overflowed global routing where all sixteen weighted sample buses
met (run R5). The second is the acquisition and slicer redesign of the
reference alignment record (attempt 4), because a reference one symbol
late gave decision errors after lock. The third takes an aperture out of
the sum in a cycle with a skipped interpolant while the scale table has
not yet followed its join (3.8), because a join after lock
left the table without the new aperture's level and gave decision errors
in ``slow_tx`` and ``fast_tx``. Release 1.4 replaces the scale table and
that rule by a normalization of each lane by the expected level of the
apertures present in it (3.11), because a cycle that the rule took an
aperture out of rescaled every lane by the apertures left (design review,
finding R2), and takes the Gardner detector's input from the same
normalized samples, so that its gain no longer follows the square of the
amplitude (finding U2).

2. Number formats
=================

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift
(rounding towards minus infinity), ``sat N`` saturates to an N-bit signed
range and ``satu N`` to an N-bit unsigned range. Every value below is exact:
the reference model and the RTL must agree bit for bit.

The formats are listed below.

=====================  ========  ==========================================
Quantity               Bits      Format
=====================  ========  ==========================================
ADC sample             10        signed integer, -512 to 511
NCO accumulator        28        signed, 24 fraction bits (sample units)
NCO step               28        signed, 24 fraction bits
Lane phase ``mu``      12        signed, 10 fraction bits (Q2.10)
Fine offset            18        signed, 16 fraction bits (sample units)
Selector               5         signed integer, -8 to 8
Interpolant ``y``      12        signed integer
Weight ``w``           8         unsigned, 1/256 units (0 to 255/256)
Weighted sample        16        signed integer
Expected level ``v``   16        unsigned integer
Combined sample ``c``  18        signed integer
Weight sum ``W``       10        unsigned integer
Reciprocal ``rw``      8         unsigned integer, 64 to 128
Reciprocal shift       4         unsigned integer, 3 to 12
Lane level ``P``       17        unsigned integer
Level reciprocal       8         unsigned integer, 111 to 220
Shifted lane sum       16        signed integer
Normalized sample      13        signed integer
Slicer gain ``g``      16        unsigned, 1/4096 units
Soft symbol            8         signed integer
Decision code          2         level = 2 x code - 3 (00 = -3, 11 = +3)
=====================  ========  ==========================================

3. Data path
============

3.1 ADC input register
----------------------

``adc_data`` carries LANES samples, lane k in bits ``10k+9 : 10k``. Lane 0 is
the earliest sample in time. ``adc_ovr[k]`` flags lane k as overrange. The
partition registers ``adc_valid``, ``adc_data`` and ``adc_ovr`` at its south
edge in every cycle (ADC input register, one cycle).

3.2 Elastic buffer
------------------

The buffer is 512 words of 48 bits in three SRAMs. SRAM 0 holds bits 15:0,
SRAM 1 bits 31:16 and SRAM 2 bits 47:32. Port A writes and port B reads.

The buffer word is shown below.

=========  ================================================
Bits       Content
=========  ================================================
9:0        lane 0 sample
19:10      lane 1 sample
29:20      lane 2 sample
39:30      lane 3 sample
43:40      overrange flags, lane 0 to 3
44         erased
47:45      zero
=========  ================================================

The write pointer ``wr_addr`` (9 bits) is cleared by reset and advances by
one in every cycle. The word written is the ADC input register's content
when its ``adc_valid`` is 1. Otherwise an erased word is written: samples
and overrange flags zero, bit 44 set. A gap in ``adc_valid`` therefore never
moves the aperture's timing. The interpolants that an erased word reaches
are left out of the combined sum (3.8), and the slicer rescales its levels
to the apertures that remain (3.11).

The read address is ``wr_addr - COARSE`` (modulo 512). ``COARSE`` is an
aperture register limited to 2 to 500, so the two ports never meet on one
address. A fill counter counts written words after reset or after any write
to ``COARSE``. The aperture is *filled* while its flag ``filled`` is set.
``filled`` is set on the edge at which the counter reaches ``COARSE + 2``,
so the first enabled read is presented on the (``COARSE + 3``)th edge after
a reset ends or after the edge at which a ``COARSE`` write acts. Until then
the read port is disabled (``B_MEN`` low) and the window holds erased zero
words.

The SRAM's clock to data out is 6.42 ns at the slow corner, so ``B_DOUT``
is captured by a register at the macro's pins (read capture register) with
no logic in between. The pipeline is exact: a word whose samples are in the
ADC input register after edge a is written at edge a+1 to address
``wr_addr``, the read of that address is presented at edge a+1+COARSE, the
word is in the read capture register after edge a+2+COARSE and in window
word ``W6`` after edge a+3+COARSE. The fill counter counts write edges from
the first edge after reset or after a ``COARSE`` write, and ``B_MEN`` is the
registered flag ``filled``. ``W6`` takes an erased zero word where the read
that would fill it was not enabled.

3.3 Sample window
-----------------

The window is a shift register of seven words ``W0`` (oldest) to ``W6``
(newest). In every cycle the read capture register's word, or an erased
zero word where the read that would fill it was not enabled (3.2), enters
at ``W6``. The window's 28 samples are numbered 0 to 27 in time order
(sample ``4i + k`` is lane k of ``Wi``), each with a skip flag that is set
if its word is erased or the sample is overrange.

The ten samples ``S[j]`` (j = -1 to 8) seen by the interpolators are window
samples ``10 + sel + j``, where ``sel`` is the tracker's selector (-8 to 8).
Lane k's interpolator uses ``S[k + s_k + 1]`` to ``S[k + s_k + 4]`` as
``x[-1]``, ``x[0]``, ``x[1]`` and ``x[2]``, where ``s_k`` is the lane's
integer shift from its phase register (3.4). So with ``sel`` and ``s_k``
at zero, lane k's ``x[0]`` is lane k of ``W3``.

3.4 Phase register
------------------

Each lane k has a phase register, loaded in every cycle from the NCO input
register (``nco_phase``, ``nco_strobe``, ``nco_ontime``, 3.9) and the
tracker's fine offset ``fine`` (3.6):

::

    p     = mu_k + (fine >>> 6)           13-bit signed, 10 fraction bits
    s_k   = floor(p / 1024), limited to -2 .. 1
    mu'_k = p - 1024 s_k, limited to 0 .. 1023

``mu'_k`` is unsigned with 10 fraction bits. Where ``s_k`` was limited,
``mu'_k`` is 0 below and 1023 above. The strobe and on-time flag are copied.

3.5 Farrow interpolator
-----------------------

Each lane has one cubic Lagrange interpolator in Farrow form. It evaluates
the polynomial through ``x[-1..2]`` at ``mu'`` with the products kept as
six times their value, so that every coefficient is an integer:

::

    window register   x[-1..2], mu', strobe, ontime, skip     (edge 0)
    stage 1   b3 = -x[-1] + 3 x[0] - 3 x[1] + x[2]
              b2 = 3 x[-1] - 6 x[0] + 3 x[1]
              b1 = -2 x[-1] - 3 x[0] + 6 x[1] - x[2]
              b0 = 6 x[0]                                      (edge 1)
    stage 2   t2 = b2 + ((b3 * mu') >>> 10)                    (edge 2)
    stage 3   t1 = b1 + ((t2 * mu') >>> 10)                    (edge 3)
    stage 4   t0 = b0 + ((t1 * mu') >>> 10)                    (edge 4)
    stage 5   y  = sat 12 ((t0 * 43691) >>> 18)                (edge 5)

The window register takes the samples that the phase register selects in
the same cycle, and ``skip`` is the OR of the four samples' skip flags.
``strobe``, ``ontime``, ``skip`` and ``mu'`` travel with the data.

3.6 Delay tracker
-----------------

The tracker compares the aperture's own interpolants with the combined
decisions. The partition delays its Farrow outputs (``y``, strobe, ontime,
skip) by five cycles, so that they meet the decisions of the same symbols
at the decision input register (edge 10).

Interpolants are taken in time order: lane 0 to lane ``LANES-1`` of a
cycle, strobed lanes only, with the last interpolants of the previous cycle
carried over. For each strobed on-time interpolant with decision level
``L`` (``dec_valid`` set on its lane), let ``h`` be the strobed interpolant
just before it, whatever its label, and ``Lp`` the level of the previous
such decision. The skip flag of the on-time interpolant itself is not used.
Then:

::

    correlator 1  q = (Lp - L) * h, or 0 if h is skipped,
                  the tracker holds, or there is no previous decision (edge 11)
    correlator 2  e = sum of q over the cycle                   (edge 12)
    filter 1      a = (e + r) >>> TRACK_SHIFT
                  r = (e + r) - (a <<< TRACK_SHIFT)             (edge 13)
    filter 2      a2 = a                                        (edge 14)
    step register f = fine + a2, s = sel + step (the selector after the
                  step still pending), then
                  if f >= 40960 and s < 8:   fine = f - 65536, step = +1
                  if f < -40960 and s > -8:  fine = f + 65536, step = -1
                  otherwise fine = f limited to -40960 .. 40960,
                  step = 0, and the range flag is set if it was limited
                                                                (edge 15)
    phase         sel = sel + step; phase registers use the new fine
                                                                (edge 16)

``fine`` is the only integrator, so each correction moves it once. The
remainder ``r`` (15 bits, 0 to 2^TRACK_SHIFT - 1) carries the bits that
the shift drops into the next cycle's sum, so ``fine`` integrates
``e / 2^TRACK_SHIFT`` without bias. A truncated ``a`` would settle the
tracker 0.0018 samples early of the correlator's zero at the default
``TRACK_SHIFT``.

The tracker holds (``q``, ``a`` and ``r`` taken as 0) while the aperture
is not usable or while ``CTRL.hold`` is set. It runs while the aperture is
usable but has not yet joined the sum (3.7), so an aperture that becomes
usable after acquisition is pulled in to the decisions before it adds to
them.

While ``ref_index`` equals ``ap_index``, the aperture is usable and
``CTRL.hold`` is clear, ``q`` and ``r`` are 0 and filter 1 returns the
offset ``sel + fine`` to zero. A return from above zero moves the symbol
timing late and goes at once. A return from below zero moves it early, and
waits while the NCO's phase has no room for it:

::

    f and s as the step register checks them in the same cycle
    room  = lane 0 of the NCO input register not strobed, or its
            phase at or above -0.25 samples (-256 in Q2.10)
    a = -4  if s > 0, or s = 0 and f > 8                  (late)
    a = +4  if s < 0, or s = 0 and f < -8, and room       (early)
    a = 0   otherwise                                     (edge 13)

The step register applies ``a`` with its usual wrap and range rules, so
the offset moves by 4/65536 of a sample a cycle (16,384 cycles a sample),
across whole samples through the selector, and stops within 8/65536 of
zero. The correction still in flight is not in ``f``, so without that
margin the return would dither. The NCO follows the reference while its
offset moves, and every other tracker follows the NCO, so each other
aperture ends at its skew relative to the reference. To the NCO the
return is a frequency offset of 15 ppm.

The NCO follows an early move past its lower limit of -0.5 samples only by
dropping a symbol (3.10), and a late move costs none. An early return
therefore stops while the phase of lane 0 lies below -0.25 samples, which
leaves a quarter of a sample for the loop's lag and noise, and goes on
when the phase has moved up again. With a transmitter faster than the
clock the phase falls through its window and the NCO drops symbols as
3.10 states; an early return then adds its move to that fall, about one
drop for each sample returned. At zero frequency offset a change of
reference thus loses and doubles no symbol, whatever whole or fractional
offset the new reference takes over at. Where the phase holds the early
return, the reference keeps the rest of its offset, which lies within its
skew to the apertures that it took over from, and the symbol timing then
lies that much later than the reference. Lane 0 is idle only with its
phase at 1.25 samples or above, or in the cycle of a drop.

Reset clears ``fine``, ``r`` and ``sel``. The range flag is sticky in
``STATUS``.

3.7 Power estimator and weight
------------------------------

The estimator takes the same aligned on-time interpolants and decisions as
the tracker (edge 11), while the aperture is usable. It uses only symbols
decided as inner levels (``L`` of -1 or +1) whose interpolant is not
skipped, because a fixed count of one level needs no division for the mean.
For each such symbol, in lane order, with ``amp`` the last block's
amplitude (16-bit unsigned, 0 after reset):

::

    amp_acc   += y * L                                    24-bit signed
    noise_acc += |y - amp * L|                            24-bit unsigned
    count     += 1

When ``count`` reaches 512 the block ends: ``amp`` takes
``max(0, amp_acc >>> 9)``, ``m`` takes ``noise_acc >>> 9`` (15 bits), and
the accumulators and ``count`` clear. A second symbol of the same cycle
starts the next block. From the second block after the estimator starts, a
block end also computes

::

    w = (amp << WSHIFT) / (m * m + 1)                     integer division
    w limited to 1 .. 255

The first block after a start only sets ``amp``. Until the first weight is
computed ``w`` is ``WINIT``. The estimator restarts (accumulators, count,
``amp`` and block counter cleared, ``w`` back to ``WINIT``) on the edge at
which the aperture becomes usable. The weight register loads ``w`` 26
cycles after the estimator stage of the block's last symbol (edge 37). A
load still on its way when the estimator restarts is dropped. The lower
limit of 1 keeps the weight register above 0, so that an aperture
that faded below ``AMP_MIN`` and left the sum (3.8) comes back with a
weight that the step limit lets grow, and the reference, which stays in
the sum at any amplitude, keeps the slicer's gain control working through
a deep fade of every aperture.

Each load is limited to a step from the weight register's value ``wp``
(``WINIT`` before the first load):

::

    w = max(w, max(1, wp >> 1)),  w = min(w, 2 wp + 1)

The slicer follows a change of the weights in the same cycle (3.11), but a
step of one aperture's weight still moves that aperture's share of the
sum. Halving or doubling per block bounds what one block's estimate can
change.

The estimator also measures the aperture's *light* and *clarity*, from
its own on-time interpolants whatever their decisions, so that the top can
tell which aperture would give the better decisions where no aperture can
join against the reference's (5.1). While the aperture is usable it takes
in each cycle the first on-time interpolant in lane order that is not
skipped, if there is one, in blocks of 512. The first 256 of a block add
their magnitudes, and the 256th sets the aperture's own PAM4 levels; each
of the next 255 adds its distance from the nearer of those levels, in
quarters of a code:

::

    light_acc   += |y|                             takes 1 to 256
    level        = light_acc >>> 7                  with take 256, 2 n
    s            = 4 |y|
    light_acc   += | |s - 2 level| - level |        takes 257 to 511, from
                                                   0 at take 257
    light_count += 1                                9 bits; light_acc 22 bits

``n`` is the mean magnitude of the first 256 takes and ``level`` twice it
with one fraction bit, so the levels lie at ``n/2`` and ``3n/2`` with the
threshold at ``n``, where PAM4 at amplitude ``A`` puts them when ``n`` is
``2 A``. The 512th take ends the block, and its own distance is left out.
On its edge ``light`` takes the float of the whole part of ``n`` and the
estimator forms the *spread*, the same float of the distance sum
``light_acc >>> 8``, about four times the mean distance, each with four
exponent and two mantissa bits and at least 1, and ``clarity`` takes the
light's code plus 32 less the spread's, limited to 1 to 63; the sum
restarts at 0:

::

    e       = position of the leading one of x (0 to 13)
    float   = {e + 1, the two bits of x below its leading one}    6 bits
    clarity = min(63, max(1, light + 32 - spread))

Bits missing below bit 0 read 0. ``light`` and ``clarity`` are 0 after
reset and are cleared with the sum and count on the edge at which the
estimator restarts, so 0 means not yet measured. Adding 8 to ``light``
gives the float of ``4 n``, and a larger ``light`` never stands for a
smaller ``n``. A float code is about four times the base-2 logarithm of
its value, so ``clarity`` counts quarter steps of the logarithm of the
mean magnitude over the mean distance from the aperture's own levels. A
symbol of level ``L`` and amplitude ``A`` gives ``|y|`` of ``|L| A``
without noise, so PAM4 at amplitude ``A`` reads ``n`` of about ``2 A``,
and noise alone of standard deviation ``s`` about ``0.8 s``. Magnitude
and distance both grow with the noise, so noise alone reads one clarity
at every noise, 27 to 32 over the blocks of runs at noises of 4 and 40
(run LT2), and a signal against its noise reads more: 30 to 34 at
amplitude 7 and noise 4, 31 to 34 at 110 and noise 70, 35 to 41 at noise
16 and 37 to 43 at noise 4 (run LT2). An aperture whose tracker has not
pulled in reads less clear than it is, since its on-time interpolants lie
off the symbols: its first clarity is 33 to 43 at 110 and noise 4, and 31
or 32 at amplitude 7, while it follows the decisions of a reference
without light.

An aperture *joins* the sum on the edge at which its weight register first
loads a computed ``w`` since the estimator started, and leaves it on the
edge at which it stops being usable. It must join again after that. Until
it has joined, a load whose computed ``w`` (before the step limit) lies
below ``max(1, WINIT >> 1)`` is skipped, so the weight register keeps
``WINIT`` and the aperture stays out of the sum. From release 1.5 every load is
also skipped, joined or not, while the aperture is usable and its
lost-signal run register (below) holds two, because the block before it ended was formed from the
signal before the fade. The register holds two from the edge after the one
that completes the run up to the edge at which an interpolant clears it,
that edge included. A run that completes on the load edge itself does not
skip that load (design review, finding T3). While the register holds two,
the weight register also keeps its value when a run clears and completes
again within one cycle, so that the weight port shows a further cut for
that edge alone. That takes three on-time interpolants of one aperture in
a cycle, which the NCO's alternating labels never give (3.11), so the case
does not arise in operation. The partition output
``ap_joined`` is set while the aperture is usable and has joined.

The skipped load holds an aperture out until its tracker has pulled in.
A tracker that is still moving towards the decisions leaves the
interpolants up to a symbol away from them, and the noise mean ``m`` of
such a block is several times that of an aligned aperture, so its ``w``
falls far below the threshold. With the default ``WINIT`` and ``WSHIFT``
an aperture joins once ``m * m + 1 <= 2 amp``. A host that runs an
aperture whose noise mean is above that when aligned lowers ``WINIT`` for
it, because otherwise the aperture never joins. The bound holds against
right decisions: the wrong decisions of a reference too weak to decide
on add to every other aperture's ``m``, which can lift it above the
bound even where the aperture's own noise lies well within it, and such a
reference gives way by its dim run (5.1). The reference adds to the
sum with ``WINIT`` whether or not it has joined (3.8).

An aperture loses its signal on the edge at which two on-time interpolants
in a row, skipped ones left out and taken in lane order across cycles, each
have a magnitude below ``ar >> 2``. The run reads the saturated
interpolants that the Farrow's interpolant register loads on that edge
(edge 5), before the register, so that the interpolant that completes the
run is the first to meet the cut weight. On that edge a joined aperture's
weight register loads ``max(1, w_r >> 4)``, with ``w_r`` the register's
value, in place of any load of that edge, and the weight port register
loads the cut value, so the weighting multiplies the completing interpolant
by it one edge later. A run that has reached two stays there, and so cuts
once, until an interpolant at or above ``ar >> 2`` clears it. The run
register counts whether or not the aperture is usable, and a restart of the
estimator leaves it as it is. The weight register keeps the cut value while
the run stands at two, since its loads are skipped, and grows from it under
the step limit at the block ends after the run has cleared. Without the cut
a faded aperture kept its full weight and level until its next block end,
so the combined level fell by the aperture's share of the sum in one cycle,
26% in one run of the design review, and the slicer's gain, which wanders
by about 10% rms, let outer symbols fall below their threshold (finding
U6). A run of two is the shortest that no unfaded aperture of the bench
completed, and a quarter of ``ar`` lies below the inner level of a 6 dB
step. The onset of an abrupt fade of one aperture can cost up to two
decision errors, from interpolants that it only partly fades, which lie
above ``ar >> 2`` and are neither cut nor left out.

False cuts, runs that an unfaded aperture completes, are rare at the
bench's noise (a sum of four uniform draws with a standard deviation of
4) and are listed below for 400,000 cycles of each case (design review,
finding T4; ``make findings``, run F1). ``q`` is the share of on-time
interpolants below ``ar >> 2``. A cut weight takes 3,500 to 6,100 cycles
to regrow under the step limit, so false cuts cost weight only where they
come more often than that.

======================================  =============  =============  ==============
Case                                    ``m``          ``q``          False cuts
======================================  =============  =============  ==============
One aperture at 110                     4.0 to 7.5     0              0
One aperture at 32, the others at 110   3.00           0              0
One aperture at 16, the others at 110   2.54           2.25e-5        0 (about one
                                                                      in 1e9 cycles)
Every aperture at 16                    2.95 to 3.26   5e-4 to 7e-4   8 to 21 an
                                                                      aperture, in
                                                                      bursts
======================================  =============  =============  ==============

With every aperture at 16 the reference moves as the amplitude registers
cross ``AMP_MIN`` and the run fails its decision checks on release 1.4 as
well, so that case lies outside the working range.

The amplitude register ``ar`` that the weighting reads (3.8) follows the
new ``amp`` from one edge after the estimator stage of the block's last
symbol (edge 12). While it lies below ``AMP_MIN`` (16, 3.8) it takes
``amp`` at once, which includes the first ``amp`` after a start, except an
``amp`` at or above ``AMP_MIN`` whose block followed one that ended below
it, which it does not take. Otherwise it moves towards ``amp`` by at most
``st = max(1, ar >> 5)`` an edge:

::

    ar = ar           where ar < AMP_MIN, amp >= AMP_MIN and the block
                      before amp's ended with amp < AMP_MIN
    ar = amp          where ar < AMP_MIN otherwise, or |amp - ar| <= st
    ar = ar + st      where amp > ar + st
    ar = ar - st      where amp < ar - st

A step of the amplitude by 6 dB is thus followed in about 22 cycles, and
the slicer's gain follows it on the way rather than in one edge, which cost
about three times the decision errors of the step itself (design review,
finding V2). Below the floor the aperture carries no level, so the jump
changes nothing until ``ar`` reaches the floor, and a signal that returns
from a deep fade is not divided by a level of 16 while ``ar`` climbs to
it (finding T2). A block that spans the return of a signal from a fade
averages noise and signal, and its ``amp`` (35 where the signal returned
at 110 in one run) would set a level three times too small, so ``ar``
crosses the floor only with the second ``amp`` after the fade (finding
V1). That delays an aperture's return to the sum by one block. ``ar`` is
cleared on the edge at which the estimator restarts, and the first block
after a start counts as one that followed a block at or above the floor.

3.8 Weighting
-------------

The weighting multiplies each lane's interpolant by the weight in use
``wu``, which the weight port register ``wsmp_weight`` holds one edge
ahead of the samples. The partition registers ``ref_index == ap_index`` in
every cycle as its reference flag. A skipped interpolant (3.5) adds 0 to
the sum, rather than an interpolant built partly from erased zeros, and is
flagged as erased while the aperture is active:

::

    wsel     = w  if the aperture is usable, and its reference flag is
                  set, or it has joined and ar >= AMP_MIN (16)
               0  otherwise
    wu       = wsel,  au = ar                                    (edge 5)
    wsmp_k   = (strobe_k and not skip_k) ? (y_k * wu) >>> 4 : 0    (edge 6)
    erased_k = skip_k and (wu != 0)
    active   = (wu != 0)
    v        = (au * wu) >> 4   where au >= AMP_MIN (16), else 0

Only the reference and the joined apertures add to the sum. The reference
is weighted with ``WINIT`` until its first weight, and every other
aperture adds 0 until it has joined, whether it filled at start, returns
from a fade or is enabled later. The reference flag takes ``ref_index``
through a register because the strip's ports arrive late in the cycle.
``WEIGHT`` reads ``wsel``. A change of ``wsel`` reaches the samples one
edge later than it would without the port register, and the top sums the
four ``wsmp_weight`` in that edge (3.9), so the weight sum meets the
samples that the new weights form.

``v`` is the weighted sample that a symbol of level 1 gives on average,
and it is formed from the same ``wu`` as the samples that leave with it.
``au`` is the value of ``ar`` that formed ``wsel``, registered beside the
weight port register, so that every figure that the top takes for one edge
(samples, ``active``, ``erased_k``, ``v`` and ``wsmp_weight``) comes from
one value of ``ar``. Where ``ar`` slews across ``AMP_MIN``, a level read
from its next value would be 0 for one edge while the aperture is still
active.
The slicer divides each lane's sum by the sum of ``v`` over the apertures
present in that lane (3.11), so a join, a leave, a weight load and an
erasure change a lane's sum and its divisor on the same edge, and the lane
keeps its level whichever apertures it holds. Until release 1.3 a joined
aperture was taken out of the sum for 255 cycles after its join in any
cycle with a skipped interpolant, because the slicer's scale table took up
to 194 cycles to hold its level. The per-lane divisor needs no such rule
(design review, findings R2 to R4).

An aperture whose amplitude register lies below ``AMP_MIN``, 17 dB under
the bench's 110, carries no usable level. Unless it is the reference it
leaves the sum until its estimate has risen above the floor, and the
reference stays in the sum with a level of 0, so that its lanes take the
weight-sum normalization, as every lane had until release 1.3. The
division by the level therefore never lifts noise by more than 110 / 16,
and no lane adds samples of an aperture whose level it does not hold.
Without the floor a fade of 30 dB left ``amp`` at 3, the returning signal
saturated the shifted sum at every level, and the slicer decided every
symbol as an outer one, so that no block ended and ``amp`` stayed at 3
(finding V1). The faded lanes also drove the loop filter with noise at
full gain (finding V4). With the floor on ``v`` alone, the first aperture
whose estimate rose again after a fade of all four carried the level of
lanes that held the others' returned samples too, and the normalized
samples came out several times too large.

``wsmp_valid`` and ``wsmp_ontime`` are the lane's strobe and on-time flag,
``wsmp_erased`` is ``erased_k`` and ``wsmp_active`` is ``active``.
``wsmp_amplitude`` carries in its bits 15 to 0 the expected level ``v``,
the weighted sample that a symbol of level 1 gives on average, with
``amp`` from the amplitude register (3.7), in its bits 21 to 16 the
estimator's ``light`` register and in its bits 27 to 22 its ``clarity``
register (3.7), for the choice of the reference (5.1). Light and clarity
change once a block, so they leave without a port register. Because
``amp`` is at most 2048, ``v`` stays below 2^15. The top names the upper
fields ``ap_light`` and ``ap_clarity``, and every other use of
``wsmp_amplitude`` in this specification means its bits 15 to 0.
These outputs are registered at the partition's north edge in every cycle.
The erased flags of an inactive aperture stay clear, and the top takes
``v`` only from active apertures (3.9).

From release 1.3 the aperture's ``STATUS`` shows the weighting to the
host. ``in_sum`` reads ``wu != 0``, and the sticky ``held_out`` is set at
each edge 5 at which the aperture is usable and ``wu`` loads 0, with
``usable`` the value that forms ``wsel``:

::

    held_out = held_out or (usable and wsel = 0)                 (edge 5)

The bits, their clears and their resets are given in the interface
specification, section 4.

3.9 Combiner, Gardner detector and loop filter
----------------------------------------------

The combiner registers the lane sums of the four apertures'
``wsmp_data`` (``c_k``, 18 bits) with the OR of their ``wsmp_valid`` and
``wsmp_ontime`` (edge 7). Each lane sum is built as two pair sums of 17
bits, apertures 0 and 1 and apertures 2 and 3 (``dc_pair_sum``), which are
then added. Each pair sum is placed beside the two partitions that it adds
(7.1), and synthesis keeps its borders so that placement finds it. It also registers each lane's level ``P_k``,
the sum of the expected levels of the apertures present in the lane, and
the flag ``empty_k``, which is set where no active aperture is present in
the lane, every active one erased or none active at all:

::

    P_k = sum over apertures a with wsmp_active and not
          wsmp_erased[k] of wsmp_amplitude                       (edge 7)

``P_k`` is 0 where the lane is empty, and also where every aperture
present in it still has ``amp`` of 0, which is the case for a reference
until its estimator's first block ends (3.7). The lane's level is taken
only where every aperture present in it carries one, which the flag
``lv_k`` registers with ``P_k``:

::

    lv_k = (P_k != 0) and no aperture a with wsmp_active and not
           wsmp_erased[k] has wsmp_amplitude = 0                 (edge 7)

An active aperture has ``v`` of 0 only as a reference below ``AMP_MIN``
(3.8). Its samples still add to the lane sum, so the level of the other
apertures alone would divide them too, and the normalized samples of a
lane whose reference came back from a fade with a joined aperture read up
to six times too large (finding V1).

Beside the lane sums the top forms the weight sum ``W`` of the four
``wsmp_weight`` and its reciprocal as a factor ``rw`` and a shift ``sw``,
so that both are registered with the lane sums that those weights form:

::

    W  = sum over apertures of wsmp_weight                       (edge 6)
    x  = floor(log2 W)
    mt = W >> (x - 6)  where x >= 6,  W << (6 - x)  otherwise
    rw = floor(2^13 / mt),  sw = x + 3
    rw = 128,  sw = 11  where W = 0                              (edge 7)

``mt`` holds the leading seven bits of ``W`` (64 to 127), and a table of
64 entries holds ``rw`` (64 to 128). ``rw / 2^sw`` is ``16 / W`` to
within 1.6%, and exactly where ``W`` is a power of two.

The Gardner detector takes the normalized samples ``n_k`` of the slicer's
first stage (3.11), which are the lane sums over the lane's level, in time
order as the tracker does. A symbol of level 1 gives ``n`` of 110
whichever apertures are in the sum, whatever their weights and whatever
their amplitudes, so the detector's gain no longer goes with the square of
the amplitude (design review, finding U2). For each on-time
sample ``o`` with a previous on-time ``op`` and the mid-symbol ``h``
between them, with ``t = n >>> 1``:

::

    stage 1  d = t(op) - t(o),  h6 = t(h)                       (edge 9)
    stage 2  e = sum over the cycle of h6 * d                   (edge 10)

A symbol of level 1 gives ``t`` of 55, which is the scale that
``c >>> 6`` had with four apertures of the bench's amplitude (110) at the
default ``WINIT``, the sum on which the loop pulled in a transmitter
500 ppm slow, so the default loop shifts keep that pull-in at every
amplitude. Until the reference's first amplitude estimate the lanes take
the weight-sum normalization (3.11), and ``t`` is then half the
interpolants' amplitude.

The loop filter is proportional-integral:

::

    stage 1  p = (e <<< 4) >>> KP_SHIFT
             i = i + (((e <<< 4) + 2^(KI_SHIFT-1)) >>> KI_SHIFT), sat 24
                                                                (edge 11)
    stage 2  lf = sat 21 (p + i)                                (edge 12)

The rounding term is 0 where ``KI_SHIFT`` is 0. The integrator's increment
is rounded, because a truncated one adds half an
LSB of bias every cycle, which at low signal-to-noise ratio outweighs the
detector's own output and pulls the NCO off frequency. While no aperture is
usable, or ``CTRL.loop`` is clear, ``i`` and ``lf`` hold their values.
Reset clears both.

3.10 NCO
--------

The NCO keeps ``acc``, the position of the next interpolant relative to
lane 0 of the current cycle, and the label of the next interpolant. Its
step is ``step = 2^24 + NCO_FREQ + lf``. The update completes in one cycle
(edge 13):

::

    if acc < -0.5:                   a whole symbol is dropped
        acc = acc + 2 step; drop_count += 1; drop flag set
    for k in 0 .. LANES-1:
        m = acc - k
        if m < 1.25:  strobe_k = 1; mu_k = m >>> 14; ontime_k = label
                      label = not label; acc = acc + step
        else:         strobe_k = 0; mu_k = 0; ontime_k = 0
    acc = acc - LANES

The constants are in units of 2^-24 (0.5 is 2^23). Lane 0 keeps an
interpolant from -0.5 to 1.25 samples. The lower half sample lets the loop
settle anywhere below the reset phase without a drop: with a limit of -0.25
a reference aperture whose lock point lay between -0.25 and -0.5 made the
NCO drop one symbol while it acquired at zero offset. A drop moves ``acc``
by two steps, beyond the window of lane 0, so lane 0 stays idle in that
cycle and each drop wins back one interpolant slot rather than two. Drops
therefore come twice as often as the frequency excess alone needs (about
one in 5,000 cycles at 50 ppm fast). With ``acc`` down to -0.5 and the fine
offset down to -0.625, the phase register's sum reaches -1.125 samples, so
its integer shift goes down to -2 and the window presents ten samples. ``nco_phase``,
``nco_strobe`` and ``nco_ontime`` are the NCO's registers. Reset sets
``acc`` to 0 and the label to on-time.

3.11 PAM4 slicer and gain control
---------------------------------

The slicer divides each lane sum by the lane's level ``P_k`` (3.9), so
that a symbol of level 1 reads 110 whichever apertures, weights and
amplitudes formed it, and then applies the gain ``g``, which follows the
small error that remains. The thresholds at 0 and at twice the mean level
of a symbol of 1 are fixed in soft units. The first stage normalizes the
lane sum, and the second scales and decides:

::

    stage 1  x_k    = floor(log2 P_k)
             s_k    = sat 16 (c_k <<< (10 - x_k))
             m_k    = (P_k <<< (10 - x_k)) >> 4                  64 to 127
             rp_k   = RP[m_k] = round(14080 / m_k)             111 to 220
             n_k    = sat 13 ((s_k * rp_k) >>> 11)     where lv_k is set
                                                       and s_k is not
                                                       saturated
             n_k    = sat 13 ((c_k * rw) >>> sw)       otherwise
             gs     = g                                          (edge 8)
    stage 2  soft_k = sat 8 ((n_k * gs) >>> 12)
             code_k = 3 if soft_k >= 64, 2 if soft_k >= 0,
                      1 if soft_k >= -64, else 0                 (edge 9)

``<<<`` by a negative count is an arithmetic right shift by its size.
``P_k`` shifted by ``10 - x_k`` lies in 1024 to 2047, so ``m_k`` holds its
leading seven bits and the 64 entries of ``RP`` hold 110 x 2^11 / 16 over
them, rounded. ``n_k`` is then ``110 c_k / P_k`` to within 2%, mostly from the
truncation of ``P_k`` to seven bits, and exactly where ``P_k`` is a power
of two. ``c_k`` of a symbol of level L is about ``L P_k`` whichever
apertures are present, so ``n_k`` is about ``110 L``. A weight load, an
aperture joining or leaving the sum, an erasure and a fade that takes an
aperture out all change ``c_k`` and ``P_k`` on the same edge, so they
leave ``n_k`` and the soft symbols where they were. Only a change of an
aperture's amplitude between two of its estimator's block ends moves the
levels, and the gain follows that.

A lane whose ``lv_k`` is clear takes the lane sum over the weight sum
(3.9), which is the weighted mean of the apertures' interpolants, about
``A L`` at an interpolant amplitude ``A``. That is the case while the
reference waits for its first amplitude estimate or lies below
``AMP_MIN`` (3.8), and in an empty lane, whose ``c_k`` is 0. A lane whose
shifted sum saturates, because its apertures' amplitudes have risen far
above their last estimates, takes it too, since the weight sum keeps its
levels apart.

The slicer tracks which normalization its decisions take, and loads the
gain for the level normalization when its decisions move to it, so that
the move does not start the gain from a value set for an amplitude ``A``:

::

    on_level  = some lane that stage 1 normalizes for a decision
                (comb_valid, comb_ontime, not empty_k) takes n_k from P_k
    on_weight = some such lane takes n_k from rw
    path      = 0 where on_weight, 1 where on_level, else held  (edge 8)
    gs, g     = GAIN_LEVEL (1192) where path rises, in place of
                their other loads                               (edge 8)

``path`` is 0 after reset. Without the load, a reference at -6 dB made
about five decision errors when its first estimate moved the lanes from
its amplitude of 55 to the level of 110 (finding V3). The load is taken
from the lanes as stage 1 forms them, so that the first normalized
samples of the level path meet the loaded ``gs``. Taken from the decisions
at edge 9, it came three edges after them, and a reference at -12 dB made
up to five errors in those edges with the gain still four times too
large.

Every strobed on-time lane carries a soft symbol. It also carries a
decision (``dec_valid[k]`` set) unless ``empty_k`` is set, in which case
its ``c_k`` and soft symbol are 0. Decisions leave as ``dec_valid`` and
``dec_data`` (2 bits a lane). The gain follows the decisions (edge 10):

::

    t_k = 160 where code_k is 0 or 3, 96 otherwise
    err = sum over lanes with dec_valid of (t_k - 2 |soft_k|)
    g   = g + ((err * g + 1024) >>> 11), limited to 1 .. 65535

``g`` is 256 after reset and holds while no aperture is usable, which
takes precedence over the load at a rise of ``path``, while ``gs`` and
``path`` follow the lanes as in every cycle. A
normalized symbol of level 1 needs ``g`` of 131072 / 110, about 1,190, and
a lane on the weight-sum normalization needs about ``131072 / A``, so
``g`` covers amplitudes down to 2 there.

Each symbol's term is the sum of two errors. ``(32 or 96) - |soft|``
measures it against the level that it was decided as, and is 0 at the
right gain whatever the data, but alone it also rests where outer
symbols read as inner ones (half the gain) or inner ones as outer ones
(twice the gain). ``64 - |soft|`` measures it against the mean magnitude
of equiprobable levels and rests only at the right gain, but only where
the levels are equiprobable. Over equiprobable levels the sum is positive
at every gain below the right one and negative at every gain above it, so
the gain acquires from any value, with decisions right or wrong, and has
no false lock. A run of outer symbols alone rests where they read 80, and
a run of inner symbols where they read 48, so no data, however long a run
of one class it holds, moves a symbol past half its margin of 32 to a
threshold. The step is in proportion to ``g``, so the loop settles at the
same rate at every signal level. The loop's delay from ``g`` to the next
``g`` is three edges, and ``P_k`` and ``rw`` lie outside it.

The loop's behaviour at the bench's noise (a sum of four uniform draws,
standard deviation 4 on each aperture) is listed below (run D1). Settling is
counted to within 5% of the settled gain, and the margins are those of the
decided soft symbols after lock.

==============================================  ==========================
Case                                            Figure
==============================================  ==========================
From reset, four apertures at 110               64 cycles
From reset, one aperture at 55                  78 cycles
From the ``GAIN_LEVEL`` load, four at 110       3 cycles
From the ``GAIN_LEVEL`` load, one at 55         12 cycles
Wander of ``g`` after lock, four at 110         7.4% rms
Random PAM4, 400,000 symbols, four at 110       outer 76 or more, inner
                                                47 or less, no error
Runs of 24 to 96 outer symbols every 600        outer 73 or more, no error
Runs of 24 to 96 inner symbols every 600        inner 57 or less, no error
==============================================  ==========================

A fade that takes an aperture out changes ``c_k`` and ``P_k`` on the same
edge and leaves ``g`` where it was. A change of amplitude that the levels
have not yet followed moves every ``|soft|`` by one factor, which the sum
of both errors corrects as the second error alone would.

The NCO alternates its labels over the strobes (3.10), so a cycle carries
at most two on-time lanes. The soft symbols are therefore formed in two
slots, not in each lane: slot 0 takes the lowest on-time lane of the cycle
and slot 1 the highest, and slot 1 stays empty in a cycle with a single
on-time lane. Each slot is filled at edge 7 from the on-time flags as that
edge registers them. ``soft_k`` and ``code_k`` are those of the lane's
slot, and a lane that holds no on-time symbol carries a soft symbol of 0,
which no reader takes. The gain's sum over lanes with ``dec_valid`` is
taken over the two slots. The figures are those of a computation in each
lane, and an assertion in the slicer reports each cycle with a third
on-time lane, which ends the simulation with an error. From release 1.3
such a cycle also sets the sticky ``STATUS.third_lane`` of the top at edge
7, where the slots are filled, so that the host learns of the lost symbols
where no assertion runs (interface specification, section 4).

3.12 Framer link
----------------

The soft symbols of the strobed on-time lanes of each cycle, with or
without a decision, are packed in lane order into beats of two (the first
in ``frm_data[7:0]``) while at least one aperture is usable. A single
symbol waits for the next. The packer takes the slicer's registers of
edge 9 and registers each beat at edge 10. At edge 11 the beat
enters a 32-beat FIFO ahead of the output register (``frm_valid``,
``frm_data``), or the output register itself. A beat goes
straight to the output register when the FIFO is empty and the register is
free or taken in that cycle. ``frm_ready`` drives the output register's load
and the FIFO pop directly. A beat that finds the FIFO full, in a cycle
without a pop, is dropped whole, counted in ``OVF_COUNT`` and flags
``STATUS.overflow``. At zero offset every cycle makes a beat, so each cycle
with ``frm_ready`` low adds one beat to the FIFO for good: the first 32 such
cycles lose nothing and the 33rd loses one beat.

4. Loops and latency
====================

Both loops are counted from the edge at which a sample enters an
interpolator's window register (edge 0 above).

The shared loop is listed below.

====================================================  ===========  ======
Stage                                                 Level        Cycles
====================================================  ===========  ======
Farrow: branch sums, three Horner steps, output       partition    5
Weighting into the north-edge register                partition    1
Flight to the top and lane sum                        top          1
Slicer stage 1: sum over the lane level               top          1
Gardner detector                                      top          2
Loop filter                                           top          2
NCO update                                            top          1
Flight to the partitions, NCO input register          partition    1
Fine offset add into the phase register               partition    1
Shared loop                                                        15
====================================================  ===========  ======

The delay loop is listed below.

====================================================  ======
Stage                                                 Cycles
====================================================  ======
Farrow, weighting, flight and lane sum                7
Slicer: normalized samples, decisions                 2
Flight to the partitions, decision input register     1
Correlator                                            2
Tracker filter                                        2
Fine offset and step registers, phase and selector    2
Delay loop                                            16
====================================================  ======

The limits are 18 cycles for the shared loop and 20 for each delay loop.
The Gardner detector takes the slicer's first stage, so only the second
stage lies in the delay loop alone. The weight sum and its reciprocal are
formed beside the data path from the weight registers, one edge ahead of
the samples, and the lane levels beside the lane sums, so neither adds a
cycle to either loop.

5. Control
==========

5.1 Usable aperture and reference
---------------------------------

An aperture is usable while ``CTRL.enable`` is set, it is filled, and the
run of consecutive erased words entering ``W6`` is below
``ERASE_LIMIT``. The run counts every erased word that enters ``W6``,
including those that stand in for disabled reads, and is registered at the
edge the word enters. ``ap_usable`` is registered one edge later, and is
used in the top without a further register, as is ``ap_joined`` (3.7).

``ref_index`` names the reference aperture. It is a top register, 0 after
reset, and it changes on an edge in the three cases below, of which the
first that holds applies. Otherwise, and while no aperture is usable, it
holds its value. Each case reads ``ap_usable``, ``ap_joined`` and ``v``
(``wsmp_amplitude``, 3.8) as they stand before the edge, and the third
case the outshone register and count below. ``vmax`` is the largest ``v`` among the apertures whose
``ap_joined`` is set and was set two edges before as well, or 0 where
there is none. Where ``vmax`` is above 0, the *strongest* aperture is the
lowest-numbered aperture with ``vmax``.

* The aperture it names is not usable. ``ref_index`` then takes the
  strongest aperture where ``vmax`` is above 0, else the lowest-numbered
  aperture with ``ap_joined`` set, or the lowest-numbered usable aperture
  if none has joined.
* The aperture it names is usable and its expected level is weak, which
  means ``4 * v[ref_index] < vmax``. ``ref_index`` then takes the
  strongest aperture.
* The outshone register is set and the outshone count is 255, or the
  dim register is set and the dim count is 8,191, and the aperture that
  the clearest register names is usable. ``ref_index`` then takes that
  aperture.

The *clearest* aperture is the usable aperture other than the one that
``ref_index`` names with the largest ``ap_clarity`` (3.7, 3.8), the
lowest-numbered on a tie. The reference is *dim* where it is usable,
``vmax`` is 0, its own ``ap_clarity`` is above 0, and another usable
aperture's ``ap_clarity`` lies above its own plus 1, two steps or more
above it. It is *outshone* where it is dim beside an aperture whose
``ap_light`` also lies above its own ``ap_light`` plus 8, the float of
four times its mean magnitude (3.7). Each edge loads the outshone and dim
registers with those flags, or with 0 where ``ref_index`` changes on that
edge, and the clearest register with the clearest aperture's number. The
outshone count is an 8-bit top register
and the dim count a 13-bit one, both 0 after reset. On each edge each
count clears where its register is clear or where ``ref_index`` changes
on that edge, and otherwise adds 1, up to 255 and 8,191. The reference
thus moves on the 257th edge of an outshone run or the 8,193rd edge of a
dim run that the design sees without a break, to the aperture that was
clearest one edge before. An outshone reference is also dim, so both
counts run in an outshone run.

A handover therefore gives the reference to a joined aperture below
``AMP_MIN`` only while ``vmax`` is 0, that is while no aperture that
joined two edges or more before carries a level. ``vmax`` takes
``ap_joined`` through two registers because ``wsmp_amplitude`` shows a new
weight two edges after the weight register loads it, one for the weight
port register (3.8) and one for its own. Until then an aperture's ``v``
still carries the weight it had before it joined. The aperture whose
``ap_index`` equals ``ref_index`` returns its tracker's offset to zero
(3.6) and is weighted before it has joined (3.8), so a new reference
takes over at its offset and then brings it back to zero, at once where
that moves the symbol timing late and as far as the NCO's phase leaves
room where it moves it early.

At start the first aperture to become usable is the reference, and the
timing loop acquires on it alone, weighted with ``WINIT``. The Gardner
detector's gain depends neither on the number of apertures in the sum nor,
once the reference has its first amplitude estimate, on their amplitude
(3.9), so the loop acquires as fast on one aperture as on four. Until that
estimate, about 500 cycles after the start, the gain goes with the square
of the reference's amplitude, as in release 1.3, so a weak reference pulls
in more slowly over that first block. Every other
aperture tracks the decisions from the edge at which it becomes usable and
joins only once its weight shows that its tracker has pulled in (3.7). At
four lanes a word is two symbols, so an aperture can be a whole symbol out
of line after ``COARSE`` is programmed. If it is not the reference, its
tracker pulls in that symbol (two samples) before it joins. If it is the
reference, the decisions follow it, and every other aperture's tracker
pulls in to it instead, so the apertures end aligned to each other with
the common offset in the NCO and the trackers. An aperture that returns
from a fade or is enabled later adds 0 until it has joined, and does not
take over as reference while the current one stays usable and is neither
weak nor outshone nor dim, so a stale offset is tracked out before it adds to the
sum.

A reference without light gives decisions from its noise, and one with a
signal too weak against the noise gives decisions of which so many are
wrong that no other aperture estimates a level against them or joins, so
the weak case never moves it (design review, finding T1). Whether another
aperture can join depends on the reference's signal against its noise,
which no figure of the reference alone tells at every noise: at a noise
of 16 the others, lit at 110, join against a reference at amplitude 32 or
above, on some seeds only after tens of thousands of cycles, and seldom
against one at 28 to 31, and with the reference at 110 they join against
it at a noise of 50 to 65 and not at 70. The light and clarity of every
aperture are measured whatever the decisions (3.7), so the top compares
the reference's with the others' while no joined aperture carries a
level, in two runs. A light counts noise as signal, so an aperture with
more noise reads as bright as one with less, and noise alone reads
brighter than a weak signal with little noise; the clarity, the mean
magnitude over the mean distance from the aperture's own levels, rises
with the signal against the noise and reads one value for noise alone at
any noise. A reference that is dim, that another usable aperture lies two
steps of the clarity or more above, gives way to the clearest after 8,193
edges, about sixteen blocks, in which no aperture has joined against its
decisions with a level. Where the clearer aperture is also more than four
times as bright, the reference gives way after 257 edges: such a
reference is without light or has a signal far below the other's, and the
other may read little clearer than noise while its tracker follows the
reference's noise (3.7). A reference whose decisions the others can join
against mostly has them joined within a few blocks, and a joined aperture
that carries a level ends both runs, so that reference keeps its place.

Clarities of one kind of aperture differ by a few steps from block to
block (noise alone 27 to 32, run LT2), but two steps or more for sixteen
blocks in a row, as a dim run needs, almost never, and an aperture
without light can outshine only a reference it is more than four times as
bright as. An aperture without light, at any noise, lies below a lone lit
one, so the lone lit aperture keeps the decisions: at amplitude 7 and a
noise of 4 it reads 31 to 34 against 28 to 32 of apertures without signal
at noises of 12 to 80, whose light at 80 is more than four times its own,
a margin of one step at the lowest. The measured figures below (runs LT2)
are for three seeds each at a noise of 4 where none is given, with the
cycles counted from the start.

=======================================================  ================  =========================
Case                                                     ``ap_clarity``    Reference
                                                         of aperture 0
=======================================================  ================  =========================
No light from the start, the others lit at 110           30; others 33     moves to the clearest at
                                                         to 43             1,038 cycles, outshone
                                                                           from 782
Signal at amplitude 6, 8 or 12 from the start, the       32 to 34          the same
others lit
Signal at 12 or 14 at a noise of 8, or at 10 at a noise  31 to 33          the same; the lit
of 6, the others lit                                                       apertures join, no error
                                                                           in the last 12,000 symbols
Signal at 28 or 31 at a noise of 16, or at 28 or 36 at   32 or 33; others  moves to the clearest at
a noise of 18, the others lit                            34 to 37          8,791 cycles by the dim
                                                                           run, on 2 of 12 runs at
                                                                           2,391 by the outshone run;
                                                                           the lit apertures join, no
                                                                           error in the last 12,000
                                                                           symbols
Signal at 32 or 36 at a noise of 16, or at 39 or 44 at   33 or 34          kept where the lit
a noise of 18, the others lit                                              apertures join against it
                                                                           within the dim run (8 of
                                                                           12 runs), else moves by
                                                                           the dim run at 8,791
                                                                           cycles; no error in the
                                                                           last 12,000 symbols
At 110 with a noise of 70 or 80, or at 90 with a noise   32 or 33; others  moves to the clearest at
of 55, the others at 110 with a noise of 4 to 16         38 to 41          8,791 to 8,807 cycles by
                                                                           the dim run; the others
                                                                           join, no error in the last
                                                                           12,000 symbols
At 110 with a noise of 65, the others at 110 and 16      33 or 34          the same
At 110 with a noise of 50, the others at 110 and 16      34 or 35          kept, the others join
                                                                           against it; no error in
                                                                           the last 12,000 symbols
No light from the start, the others at 12                30; others 31     moves to the clearest at
                                                         or 32             855 cycles, outshone from
                                                                           599
No light from the start, the others at 7                 30; others 31     moves to the clearest at
                                                         or 32             2,391 to 6,999 cycles by
                                                                           the outshone run
Signal at amplitude 4, 7 or 9, the others without light  31 to 33; others  kept, no move in 20,000
                                                         29 to 32          cycles
Signal at 7, the others without signal at a noise of     33; others 30 or  kept on every read of
12, 24, 40 or 80                                         31                40,000 cycles
Every aperture without light, at a noise of 4 or 40      29 to 31; others  kept, no move in 60,000
                                                         the same          cycles
=======================================================  ================  =========================

The first light and clarity of every aperture come 781 cycles after the
start in the runs that count from the streams and 598 in those that count
from the core reset, so an outshone reference moves 257 edges later and a
dim one 8,193 edges later. The clarities are each run's first of aperture
0 and, where given, the others' first, from the review build on seeds 1
to 3. An aperture whose tracker follows the decisions of a reference
without light reads little clearer than noise alone, 31 or 32 at
amplitude 7 and 33 to 43 at 110, so a reference without light gives way
at once only to rivals that also read two steps above it. A lone lit
aperture carries the decisions with the errors of its own signal, about
one in ten at amplitude 7 and one in fifteen to twenty at 9; over the
last 10,000 cycles of ``dark_rivals`` its tracker's wander raised that to
one in ten to one in five.

The step needs no estimate of the new reference and no decision of the
old one. The loop then pulls in on the new reference as at a start, and
the other lit apertures join once its decisions have formed their weights.
During a fade of every aperture the reference stays where it is, and the
first aperture whose light returns takes over once its clarity has lain
two steps above the reference's, with its light above four times the
reference's, for 257 edges, or for 8,193 edges with the clarity alone. A
reference that carried a
level when its light went is outshone only once its amplitude register
has fallen below ``AMP_MIN`` at its next block end and ``vmax`` is 0
(3.7); while another joined aperture carries a level, the weak case moves
it first.

Because the reference's tracker returns its offset to zero (3.6), fades
and changes of reference do not accumulate in the trackers, and at zero
frequency offset a change of reference loses and doubles no symbol. A
late return moves the symbol timing to the new reference at once, and an
early one only as far as the NCO's phase leaves room, so the symbol
timing never lies earlier than the reference, nor later than the latest
reference position from which a return was held, and every tracker
stays within the apertures' own skews. The runs below (RG18 and FD4,
seeds 1 to 3, ``late_handover`` 1 and 2) show it.

* ``tracker_walk``: four apertures at one delay, the reference's light
  lost for 3,000 of every 8,000 cycles 70 times. The trackers' common
  offset ends within 0.03 samples of its value before the fades, and an
  aperture whose skew then moves 4 samples in 16,000 cycles is followed
  to within 0.08 samples without a range flag.
* ``reference_round``: four apertures at delays a quarter of a sample
  apart (0.3 to 1.05 samples), 64 rounds in which the reference passes to
  the next one in ring order, 130 to 132 changes of reference. No tracker
  moves more than 0.733 samples from its place before the rounds, within
  the apertures' skew of 0.75 samples, and an aperture that then drifts
  4 samples early is followed to within 0.12 samples without a range
  flag.
* ``fraction_handover``: a handover to an aperture 0.4 samples early of
  the others at a delay of 1.9 samples, where the NCO's phase lies near
  its lower limit. No symbol is lost or doubled, ``DROP_COUNT`` stays 0,
  and the new reference keeps 0.29 samples of its offset, which the NCO's
  phase leaves no room to return.
* ``early_handover`` and ``late_handover``: a handover to an aperture
  4 samples early or late. No symbol is lost or doubled; the late offset
  returns to zero, and the early one returns as far as the NCO's phase
  leaves room.

Every aperture ends within 0.14 samples of the reference, with
raised-cosine pulses of roll-off 0.35 to 1.0: the largest distance of an
aperture's tracker position from the reference's over 20,000 cycles after
acquisition, four apertures at one delay, was 0.087 samples at roll-off
0.35, 0.096 at 0.5 and 0.137 at 1.0 on three seeds (``alignment_spread``,
run AS1). At roll-off 0.35 the bench's amplitude of 110 overshoots the
ADC's full scale, and 427 to 566 samples are clipped in each run. The
reference is placed by the Gardner detector, which settles 0.005 to 0.012
samples from the trackers' correlators depending on the fractional delay,
so the reference lies off the others by that difference times the weight
sum over its own weight.

5.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
taken by a synchronizer in the top (``dc_reset_sync``), which clears its
two flops as the pin falls and releases them through both on its own
domain's clock. A register on that clock follows the synchronizer and is
sent to the partitions, so that all four enter and leave reset in the same
cycle, and the top's own logic of each domain uses the same registered
reset. This register has no asynchronous clear, so every register of a
domain enters and leaves reset on one edge of its clock. A domain enters
reset on the first edge of its clock after the pin falls and leaves it on
the third edge after the pin rises, one edge later in each case where the
pin changes within the setup and hold window of an edge. The registered
reset is the first stage of the synchronizer for a falling pin, and every
register that it clears synchronously is the second.

The outputs that a neighbour samples on its own clock change only on that
clock's edges. The framer link's output register (``frm_valid``,
``frm_data``) is cleared by the registered reset on ``clk``, so
``frm_valid`` falls on the second ``clk`` edge after ``rst_n`` falls (the
third in the window). Up to that edge the link runs as in operation: a
beat on offer moves at each edge at which ``frm_ready`` is high, that
edge included, and a beat on offer at that edge with ``frm_ready`` low is
withdrawn. The ring's pin register
(``ring_out_valid``, ``ring_out_data``) is cleared the same way on
``ring_clk``, so ``ring_out_valid`` falls on the second ``ring_clk`` edge
after ``ring_rst_n`` falls (the third in the window), and a byte on the
ring output still leaves at the edge before. ``mbist_done`` and
``mbist_fail`` are cleared by the registered core reset just after the
first ``clk`` edge, and hold in operation.

A core reset alone returns every core register to its default, returns the
datapath to acquisition (pointers, fill, loops, weights, gain), empties the
framer FIFO (``frm_valid`` falls as given above) and sets
``STATUS.reset`` for the host. A ring reset alone clears the ring transport
and drops any frame in flight, and leaves every core register and the
datapath as they were. No port accepts a transfer while the logic behind it
is in reset, and every ring node refuses the accesses to a core in reset
(section 5.3). Neither reset clears the registers that hold an access
between the two domains, so a reset on one side cannot change what the
other side is still taking over.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk``
cycles for ``ring_rst_n``, with both clocks running. Each reset must pass its
own synchronizer and registered stage (three cycles of its own clock). A
core reset then holds the ready flag of every ring node low for at least
20 ``clk`` cycles (154 ns, three ``ring_clk`` periods), which the node's
two-flop synchronizer is sure to see. A ring reset holds the ring domain
in reset for at least 400 ns, and the core side empties its request
synchronizer within 3 ``clk`` cycles (23 ns) of a falling ``req``.

5.3 Configuration ring
----------------------

The ring runs on ``ring_clk`` from ``ring_in`` through the top node
(``dc_ring_controller``) to ``u_ap0``, ``u_ap1``, ``u_ap2``, ``u_ap3`` and
back through the top node to ``ring_out``. A frame is five bytes on five
consecutive cycles with ``ring_in_valid`` high, followed by at least one
idle cycle.

The frame format is given below.

=====  =============================================================
Byte   Content
=====  =============================================================
0      [7] write, [6:4] node (0 top, 1 to 4 apertures 0 to 3),
       [3] done, [2] error, [1:0] zero
1      register address
2      data 15:8
3      data 7:0
4      check: XOR of bytes 0 to 3
=====  =============================================================

Every node stores a whole frame and then sends it on. A node checks the
check byte; a bad check, or valid falling within a frame, sets ``error``
and the frame is passed on without action. Every node renews the check
byte as it sends a frame on, and a frame cut short leaves as five bytes,
its missing bytes zero. The addressed node carries out the access on its
core registers, sets ``done`` (or ``error`` for an unknown address) and
puts the read value in bytes 2 and 3 on a read. A frame to node 5, 6 or 7
passes every node and returns unchanged, with neither ``done`` nor
``error`` set. A frame that arrives while a node still holds one is
dropped. The host sends one frame at a time and waits for it to return.

For its own frame a node waits for the end of the core handshake, which
ends on the acknowledge or when the node sees its core in reset, whichever
comes first. The node latency from the last byte in to the first byte out
is listed below in ``ring_clk`` cycles. At the nominal clocks the core
answers within one ``ring_clk`` period, and one cycle more is possible
where a synchronizer settles late. No frame stays longer than 7 cycles in a
node.

=======================================================  ======
Frame                                                    Cycles
=======================================================  ======
Addressed elsewhere, or with a bad check                 1
Addressed to the node, core in reset                     1
Addressed to the node, nominal clocks                    4
Addressed to the node, ``ring_clk`` taken from ``clk``   7
=======================================================  ======

Each access to a core register crosses by a four-phase handshake through
``dc_sync``. The ring side holds address, data and direction and raises
``req``. The core side acts on the rising edge of its synchronized
``req``, captures read data, and raises ``ack``. The ring side takes the
read data on its synchronized ``ack`` and lowers ``req``, and the core side
then lowers ``ack``. The ring side raises ``req`` only while its
synchronized ``ack`` is low and takes an acknowledge only while ``req`` is
high, so it ignores an acknowledge it is not waiting for.

The registers that hold an access have no reset. They are the address,
data and direction on the ring side and the read data with its known flag
on the core side. Each keeps its value until the other side's synchronizer
has emptied. The ring side takes in a new frame at least 6 ``ring_clk``
cycles after it lowers ``req``, or after a ring reset clears ``req``
(section 5.2), and the core side loads new read data only for the next
request. A ring reset that clears ``req`` after the core has captured it
lets the core carry out the whole access, and one that clears it earlier
leaves the core with nothing to do, so an interrupted write takes effect
completely or not at all. A read cut by a core reset returns the value
read, or the frame is marked ``error``, and never returns cleared data as
valid.

Each node passes a ready flag from its core into ``ring_clk`` through
``dc_sync``. The flag falls with the core reset and rises three ``clk``
cycles after it ends, once the core's request synchronizer holds a real
sample. While a node sees its core not ready, a frame addressed to that
core is marked ``error`` and passed on at the latency of a frame addressed
elsewhere, and no request is raised. A handshake in progress when the node
sees the core reset is ended the same way, with ``req`` lowered and
``error`` set.

After a core reset the core side acts only on a rising edge of ``req`` that
it sees after the reset. A request that is already high when it leaves
reset is answered with ``ack`` and ``error`` and is not carried out,
because the reset may have changed the registers that the host programmed
before the request. A frame whose handshake meets a core reset therefore
returns with ``done`` or ``error`` set. With ``done``, the access was
carried out before the reset, which may have undone a write. With
``error``, it was not carried out after the reset. Either way
``STATUS.reset`` is set, and the host reads it, programs the block again
and repeats the access.

6. Test
=======

6.1 Modes
---------

The modes are listed below.

========  =============  ===========  ==============  ================
Mode      ``test_mode``  ``scan_en``  ``mbist_mode``  ``clk`` period
========  =============  ===========  ==============  ================
func      0              0            0               7.692 ns
shift     1              free         0               40 ns
mbist     0              0            1               7.692 ns
========  =============  ===========  ==============  ================

In ``test_mode`` the ring domain is clocked from ``clk`` through
``dc_clock_mux``, and both resets follow the ``rst_n`` pin directly.

6.2 Memory BIST
---------------

``mbist_start`` rising while ``mbist_mode`` is set and ``test_mode`` is
clear, or a write of 1 to ``TEST[0]`` in any mode, starts March C- on all
twelve SRAMs at once: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0). The march runs twice, first with 0 written as 0x0000
and 1 as 0xFFFF, then with the data inverted. A start while MBIST runs is
ignored. MBIST overwrites the buffers, so the datapath needs a core reset
after it. The
controller broadcasts ``mbist_en``, ``mbist_addr``, ``mbist_wdata``,
``mbist_we``, ``mbist_re`` and ``mbist_cmp`` over registered paths. Each
collar drives its SRAMs' BIST ports (port A writes, port B reads), compares
read data with the expected value sent with the read, and keeps a sticky
``mbist_fail``, cleared when ``mbist_en`` rises. No access is made in the
cycle before and after ``mbist_en`` changes (the controller keeps four
quiet cycles on each side). ``mbist_done`` rises four cycles after
``mbist_en`` falls, 10,254 cycles after the ``mbist_start`` edge, and
holds until the next start. A start by a write of ``TEST[0]`` raises
``mbist_done`` 10,253 cycles after the edge at which the write acts.
``mbist_fail`` is the registered OR of the four collars' flags.

6.3 Scan
--------

Every flop becomes a scan flop after the floorplan and is stitched by
location after global placement: four chains in each partition, and sixteen
at the top, each passing one partition chain and a share of the top's
flops. Until stitching, ``scan_out`` is tied low.

7. Floorplan
============

7.1 Arrangement
---------------

The die is a 3:2 rectangle. The four partitions stand in a row along the
south edge, ``u_ap0`` at the west and ``u_ap3`` at the east, so that each
takes its ADC bus straight from the die's south edge. All four are placed
R0. The channels between partitions are plain and 10 um wide. No signal
needs them, because every partition connection other than the ADC bus is
made at the partition's north edge.

A strip along the north edge holds the top logic. Its units are placed by
data flow, as listed below.

============================  ==============================================
Place in the strip            Units
============================  ==============================================
West end                      test access controller, MBIST controller
By the ring pins              ring controller
Over ``u_ap1``, ``u_ap2``     the pair sums of the combiner
Middle                        combiner, Gardner detector, loop filter, NCO
North-east corner             PAM4 slicer, framer link
============================  ==============================================

The combiner, detector, loop filter and NCO sit midway along the row of
partitions because the shared loop crosses every partition boundary twice
within one cycle each way (section 4). Placed there, the flight from the
farthest partition pin is about 1.3 mm. Only the two pair sums, not the
sixteen weighted sample buses, meet there. Long lines leave the strip on
TopMetal1 between the partitions' straps and run on TopMetal2 over the
partitions, since the strip's height gives too few tracks for them.

The framer link sits by the east-edge pins because ``frm_ready`` reaches
its output register and FIFO without a register of its own (10.5).

7.2 Partition
-------------

The ADC input register lies along the partition's south edge, next to the
``adc_*`` pins. The three SRAMs are stacked in one column in the southern
half, against a side edge of the partition, so that no halo is needed on
that edge. Every SRAM has its pins on its lower edge, and that edge faces
a logic band that holds its address, write data and read capture
registers. A 20 um halo is kept on each SRAM side that faces logic.

The sample window, interpolators, tracker, power estimator and weighting
fill the area between the buffer and the north edge. The weighting output
registers and the NCO and decision input registers sit at the north edge.
Signals between the south edge and the buffer's logic bands pass beside
the SRAM column, because Metal1 to Metal4 are blocked over the SRAMs and
Metal5 carries the grid there.

7.3 Pins and layers
-------------------

The edge of every pin is given with the ports in the interface
specification. Each partition's ADC pins lie on its south edge in lane
order, directly above the matching top pins, and all its other pins lie on
its north edge facing the strip.

The routing and grid layers of each level are listed below.

=========  ========================  ==========================================
Level      Signal routing            Supply grid
=========  ========================  ==========================================
Partition  Metal1 to Metal5          Metal1 rails, Metal5, TopMetal1
Top        Metal1 to TopMetal2       Metal1 rails, Metal4 and Metal5 mesh,
                                     TopMetal1, TopMetal2
=========  ========================  ==========================================

Over the partitions the top uses TopMetal2, and TopMetal1 between the
partition's straps. The partition's abstract blocks Metal1 to Metal5 over
its whole outline and TopMetal1 only on its straps. The supply via pads
of the partition's north edge rail reach past its outline, so the
partition lists them with its views and the top keeps its wires clear of
them.

The gaps between a partition's straps hold about 100 TopMetal1 tracks,
fewer than the partition's north-edge signals whose far ends lie beyond
its own column (about 166 at ``u_ap0``). Only the longest lines leave the
strip that way, and the rest stay in the strip. In run R5 the global
router used 2.6% of the top's TopMetal1 tracks and no edge of the top
ended beyond its tracks.

7.4 Spare cells
---------------

Both levels hold spare cells, so that a later change of a few gates can
be made in the metal layers alone. They stand in groups of one inverter
(sg13g2_inv_2), one buffer (buf_2), one NAND (nand2_1), one NOR
(nor2_1), one AOI (a21oi_1), one OAI (o21ai_1) and one multiplexer
(mux2_1), and in some groups a scan flop (sdfrbp_1). Every input is tied
through tie cells of the group (at most eight loads a tie cell), the
flop's reset held inactive, and every output is left open. The spares
are placed after scan stitching and fixed, so no chain passes them, and
utilization counts them. The partition's spares come with it into each
of its four places.

Each level's core is cut into the fewest tiles whose half-diagonal is at
most 90 um, which leaves 10 um for the spread of a group within the
100 um that a placed cell may lie from a spare gate of each kind. Every
tile that holds rows gets a group near its centre. A flop is added to as
few groups as bring every row within 150 um of one, because a change
needs gates far more often than a register. Where an SRAM leaves two
tiles rows only at their common edge, both would find the same point,
and the first tile's group serves the second. The result of the release
layouts is listed below (run W16), with the share of each level's cell
area.

=========  =========  ==========  =======  ==========  ===============
Level      Tiles      Groups      Flops    Cells       Area
=========  =========  ==========  =======  ==========  ===============
Partition  5 x 14     58          31       584         7,098 um2, 1.52%
Top        18 x 2     36          19       362         4,387 um2, 1.32%
=========  =========  ==========  =======  ==========  ===============

The partition's tiles over the SRAM column hold no rows. The reach sets the number of groups, so the spares take about 1.5%
of the partition's cell area rather than 1%. At 1% the partition would
hold about 38 full groups, whose reach would exceed 110 um. The largest
distance from a placed cell to a spare gate of each kind is 94.0 um in
the partition and 89.4 um at the top, and to a spare flop 146.7 and 153.0
um. The top's spares stand in the strip, and the port buffers of the band
below the partitions have none within reach.

8. Clocking
===========

8.1 Core clock
--------------

``clk`` enters at the south-west corner from the front end's divider. The
trunk runs north along the west margin to the strip, then along the strip
as a balanced structure to the ``clk`` pin of each partition (the centre of
its north edge) and to the strip's registers. The four partitions share
one internal tree, built once in the hardened partition, and the top pads
its nearer branches to match the farthest.

Insertion delay is at most 5.1 ns and skew at most 0.7 ns over every
register of both levels, measured flat across the hierarchy. The limit on
insertion holds because the framer samples the east-edge outputs on its
own tree. The budget is given below and derived in 10.7.

==========================================  =============  =============
Item                                        Estimate       Limit
==========================================  =============  =============
Trunk, pin to the farthest partition pin    2.4 ns
Partition tree, pin to register             1.9 ns
Insertion with the late derate              4.5 ns         5.1 ns
Skew over both levels                                      0.7 ns
Measured                                    see runs/
==========================================  =============  =============

The SRAM clock pins are taken from the partition tree ahead of their read
capture registers, so that they are clocked no later than those registers
(10.3).

8.2 Ring clock and test clocking
--------------------------------

``ring_clk`` enters on the north edge and is asynchronous to ``clk``. It
clocks the ring controller and the ring node of each partition, and every
crossing to the core domain goes through the handshake of 5.3. The ring
tree has no insertion target, because the ring ports carry 25 ns budgets
at 20 MHz.

In ``test_mode`` the ring domain is clocked from ``clk`` through
``dc_clock_mux``, and every flop then shifts on one clock. Scan shift and capture both run at 25 MHz on the core clock
net. MBIST runs at 130 MHz on ``clk``. Clock gates (``dc_clock_gate``)
take ``scan_en`` on their test enable.

9. Power grid
=============

9.1 Supply entry and layers
---------------------------

The supply enters only through five VDD and five VSS taps on TopMetal2 along
the north edge, where the chip's core pads sit. In the technology LEF
Metal5 and TopMetal2 are horizontal and TopMetal1 is vertical. The current
from the taps to the south edge therefore runs on TopMetal1. Over each
partition the partition's straps carry it, and the top uses TopMetal1 only
between them, for signals.

9.2 Partition grid
------------------

Each partition carries full-height TopMetal1 straps for each net, about 25%
of its width per net (about 162 um in total at a width of 646 um). Its
supply pins are the north ends of those straps only. The partition's own
analysis therefore feeds the grid there and counts the drop along the
partition's height.

Metal5 runs horizontally over the SRAMs, where it joins their Metal4 supply
pins, and is sparse elsewhere because partition signals share it. The
Metal1 rails of the standard cell rows join the TopMetal1 straps through
via stacks.

9.3 Top grid
------------

Two pairs of TopMetal2 buses run along the north edge and join the ten
taps. TopMetal1 straps continue every partition strap north through the
strip to those buses, and a pair of narrower straps stands over each
channel. The strip's rails join the straps through a Metal4 mesh every
10.08 um and a Metal5 mesh every 60.48 um. TopMetal2 below the north buses
is left to signals, which is what lets the strip route at 68%. The
northmost VDD bus, which holds the taps, is 16 um wide and the three
below it 15 um, each 5.0 um from the next and the signal lines kept as
far below them, the kit's spacing beside TopMetal2 lines wider than
5 um. The grid draws the buses 16 um wide and 4 um apart for placement
and routing, and the final ECO step trims each lower bus at its north
edge, with a row of cuts of its vias.

9.4 Limits
----------

The static drop must stay within 2% of the supply per rail at 1.25 times
the peak workload's power, and the drops of the two levels add. The grid
analysis is made at the workload's power, so the two levels share 1.6%,
as listed below.

===================================  =================  =================
Part of the path                     Limit              Level
===================================  =================  =================
Taps to partition pins, strip cells  0.6%               top
Partition pins to cell rails         1.0%               partition
Sum at the workload's power          1.6%
Sum at 1.25 times that power         2.0%
===================================  =================  =================

Current density in every wire and via must stay under 70% of the
technology LEF's DC limits at 1.25 times the peak workload's power, at
125 C. It is checked by the project's current-density script from the
currents that the grid analysis reports for each segment.

The peak workload is the sustained full-rate run of the testbench
(``+test=workload``), with full-scale random PAM4 on all four apertures,
trackers locked and every SRAM reading and writing in each cycle. Its
power over the workload's locked window is 61.3 mW a partition and
267.7 mW for the block at the typical corner (run W12).

10. Derivation of sizes and margins
===================================

The first figures of this section were estimates made before synthesis.
The area and outline below are the measured ones, and the other items
name the runs that measured them.

10.1 Area and outline
---------------------

Utilization is standard-cell area, buffers, clock tree and diodes included
and fill left out, over the core area left after macros and their halos.
The partitions stand at 63% and the strip's logic at 68%, each within a
point on the layout that detailed routing takes and on the final one. The
spare cells of 7.4 count. The outline is derived from the synthesized
areas with the growth measured on the 68% layouts, as listed below
(release layouts of run W16, release 1.4; release 1.3's W15 in the last
column).

=================================================  =============  ===========  ===========
Item                                               Plan           Measured     Release 1.3
=================================================  =============  ===========  ===========
Partition cells, synthesized and scan swapped      0.63 mm2       0.414 mm2    0.402 mm2
Growth from tree, repair, drivers and diodes       15%            10.8%        9.2%
Spares                                                            1.5%
Partition free area at 63%                         1.14 mm2       0.746 mm2    0.703 mm2
Three SRAMs with halos                             0.33 mm2       0.321 mm2    0.321 mm2
Partition outline                                  1.48 mm2       1.067 mm2    1.024 mm2
Top cells, synthesized and scan swapped            0.45 mm2       0.286 mm2    0.285 mm2
Growth from tree, repair, port buffers and diodes  15%            14.4%        14.4%
Spares                                                            1.3%
Strip at 68%                                       0.76 mm2       0.485 mm2    0.478 mm2
Die                                                6.86 mm2       4.903 mm2    4.724 mm2
=================================================  =============  ===========  ===========

The partition is 660.00 x 1614.06 um in release 1.11 (run W38; 660.48 um
wide in releases 1.9 and 1.10). Its height is bounded from below by
the SRAM column, which must end in the southern half (791.6 um with its
halo), and the outline takes the whole count of rows and sites nearest
to 63% for the partition and 68% for the strip together, sized with 11.5%
of growth and 1.4% of spares. The top's cells set the strip: at 68% after
13.5% of growth and 1.4% of spares it asks for slightly more than the
partitions' row (2710.88 um against 2708.64 um in W38), so the die is
sized by the strip at 3:2, 2711.04 um wide and 1807.36 um tall, with a
west margin of 20.16 um beside four partitions and three channels of
10.08 um. Below the partitions lies the port-buffer band of three rows
(11.34 um), filled where no buffer stands, and the strip above them is
181.96 um tall.
Utilization counts the strip's whole height. Release 1.4's logic, spares
and output drivers take the partition 1.6% over its goal of 1.05 mm2 and
the die 2.2% over the goal of 4.8 mm2, both listed as open with their
derivation in the outline record.

The cells as placed are listed below, fill left out.

============================  ===========  ==============  ===========
Level                         Estimate     As placed       Release 1.3
============================  ===========  ==============  ===========
Partition                     28,000       30,789          28,352
Top                           20,000       26,474          24,123
Block (four partitions, top)  132,000      149,630         137,531
============================  ===========  ==============  ===========

The block holds 13% more cells than the plan's estimate. Of the growth
against release 1.3, the spares are 584 cells a partition and 362 at the
top, and the hold margin that flat timing asked of the top 475 hold
buffers.

10.2 Pin counts
---------------

The pin counts at four lanes are listed below, on the outline of 10.1.

===========================  ======  ==========  ==========================
Edge                         Pins    Length      Average pitch
===========================  ======  ==========  ==========================
Partition north              230     646 um      2.8 um
Partition south              45      646 um      14 um
Die south (four ADC buses)   180     2655 um     15 um
Die west                     39      1770 um     45 um
Die north (ring)             20      2655 um     133 um
Die east (framer link)       18      1770 um     98 um
===========================  ======  ==========  ==========================

The densest edge, the partition's north edge, needs one pin in about six
Metal4 tracks (0.48 um pitch), so the pins fit on one layer.

10.3 SRAM read timing
---------------------

The SRAM's clock to data out is 6.42 ns at the slow corner, or 6.74 ns with
the 5% late derate. The cycle less setup uncertainty is 7.692 - 0.25 =
7.442 ns. A scan flop needs about 0.3 ns of setup at that corner, which
leaves about 0.4 ns for the wire from the macro pin to the read capture
register and for the clock paths' divergence. The read capture register is
therefore placed at the macro's pins with no logic in between, and the SRAM
clock pin is clocked no later than that register.

10.4 Buffer depth
-----------------

The buffer holds 512 words, or 512 x 7.692 ns = 3.94 us, against 1.5 us of
differential fiber skew (195 words). ``COARSE`` is limited to 2 to 500
words, so the read address neither meets the write address nor reaches
words older than the buffer holds. The tracker's range of plus or minus 8
samples (two words at four lanes) lies within the seven-word window and
does not move the read address.

10.5 Port budgets
-----------------

Port budgets count from the mean clock arrival at the registers. The time
left inside the block for each port is the period less the external budget
and the setup uncertainty, as listed below.

=============================  ==========  ==========  ================
Port                           Period      External    Inside the block
=============================  ==========  ==========  ================
``adc*`` inputs                7.692 ns    3.5 ns      3.94 ns
``frm_valid``, ``frm_data``    7.692 ns    3.1 ns      4.34 ns
``frm_ready``                  7.692 ns    3.1 ns      4.34 ns
Ring inputs and outputs        50 ns       25 ns       24.75 ns
=============================  ==========  ==========  ================

``frm_ready`` is the one top input that is not registered at its pin. Its
path to the output register's load and the FIFO pop must fit in
7.692 - 3.1 - 0.25 = 4.34 ns less derates and setup, which is why the
framer link sits at the north-east corner by the east pins.

10.6 Framer FIFO depth
----------------------

At zero offset the block makes one beat per clock, which is the link's
whole capacity. Each cycle with ``frm_ready`` low leaves one more beat in
the FIFO, and the FIFO drains only in cycles without a new beat. With 32
beats the framer may hold ``frm_ready`` low for 32 cycles in total before a
beat is lost. A transmitter 500 ppm slow leaves one cycle in 2,000 without
a beat, which drains one beat every 15.4 us. A framer that lowers ready
once in 1,000 cycles would fill 16 beats in 123 us and 32 beats in 246 us
at zero offset, so the FIFO covers bursts, and the framer must take a beat
in each cycle on average.

10.7 Clock insertion
--------------------

The trunk runs about 1.6 mm north along the west margin and about 2.3 mm
east along the strip to the centre of ``u_ap3``'s north edge, about 3.9 mm
in all, for an estimated 2.0 ns at the slow corner (first estimated at
2.4 ns on the outline of the plan). Inside a partition the farthest
registers are the ADC input registers, about 1.9 mm from the ``clk`` pin
(1,588 um down and up to 323 um across). With about 4,700 flops at a
fanout of 8 the tree has five levels and takes 1.7 to 1.9 ns, and 1.9 ns
is carried. The sum is 4.3 ns, or 4.5 ns with the 5% late derate, which
leaves 0.6 ns under the 5.1 ns limit.

10.8 IR drop split
------------------

The limit of 2% at 1.25 times the workload's power is 2% / 1.25 = 1.6% at
the workload's power, where the grid analysis is made, and it is split as
9.4 gives. Of the partition's 1.0%, about half is spent along the
TopMetal1 straps and the rest down to the rails.

For a partition drawing 60 mA, the straps of one net (162 um wide, 1588 um
long) make 9.8 squares of 0.021 ohm, or 0.21 ohm. With the current drawn
evenly along their length the drop at the south end is
60 mA x 0.21 ohm / 2 = 6.3 mV, or 0.52% of 1.2 V. The same straps carry
15 mA/um x 162 um = 2.4 A at the LEF's DC limit, far above the 75 mA that
a partition draws at 1.25 times its power.

The results of the grid analysis are listed below.

=================================================  ===========================
Item                                               Value
=================================================  ===========================
Peak workload power, block                         267.7 mW (W12)
Partition current per net                          51.0 mA (W12)
Partition drop, worst net                          0.58% (W12)
Top drop, worst net, fed at the taps               0.31% (W12)
=================================================  ===========================

10.9 Partition output loads
---------------------------

Each partition output drives the strip's wiring to the pair sums, the
combiner's lane levels, the ring node or a scan column, 86 to 430 fF at
the slow corner's sign-off extraction in the routed top of release 1.4
(run O6). The partition's constraints give each output bus the worst load
of its bits over the four instances plus 20% for the next layout, rounded
up to 5 fF and 20 fF at least, because single bits move between layouts
while a bus keeps its worst. Layout then sizes each output's port buffer
to the smallest that gives an edge under 0.25 ns at that load, between
the median (0.16 ns) and the 90th percentile (0.30 ns) of the strip's own
input edges, and holds it. Synthesis keeps 20 fF, since its logic drives
those buffers and never the strip. The loads set are listed below.

==================  ====  ========  ============
Group               Bits  Set, pF   Release 1.3
==================  ====  ========  ============
``wsmp_amplitude``  22    0.520     0.250
``wsmp_weight``     8     0.460     0.240
``wsmp_erased``     4     0.340     0.180
``ap_usable``       1     0.335     0.175
``wsmp_data``       64    0.300     0.280
``ring_out_data``   8     0.295     0.270
``ap_joined``       1     0.280     0.195
``wsmp_ontime``     4     0.275     0.245
``ring_out_valid``  1     0.270     0.240
``mbist_fail``      1     0.245     0.040
``wsmp_valid``      4     0.245     0.250
``scan_out``        4     0.190     0.080
``wsmp_active``     1     0.105     0.020
==================  ====  ========  ============

The lane levels of section 3.9 add the combiner's loads to
``wsmp_amplitude``, ``wsmp_active`` and ``wsmp_erased``. With these loads
the port buffers are 87 sg13g2_buf_8, 29 buf_16 and one buf_4. On release
1.3's sources the same sizing took the top's setup slack from +0.160 to
+0.544 ns (runs PL0 and PL1).

