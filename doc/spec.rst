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
Combined sample ``c``  18        signed integer
Slicer gain ``g``      16        unsigned, 1/65536 units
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
moves the aperture's timing.

The read address is ``wr_addr - COARSE`` (modulo 512). ``COARSE`` is an
aperture register limited to 2 to 500, so the two ports never meet on one
address. A fill counter counts written words after reset or after any write
to ``COARSE``. The aperture is *filled* once the counter reaches
``COARSE + 2``. Until then the read port is disabled (``B_MEN`` low) and
the window holds erased zero words.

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
zero word while the aperture is not filled, enters at ``W6``. The window's
28 samples are numbered 0 to 27 in time order (sample ``4i + k`` is lane k
of ``Wi``), each with a skip flag that is set if its word is erased or the
sample is overrange.

The nine samples ``S[j]`` (j = 0 to 8) seen by the interpolators are window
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
    s_k   = floor(p / 1024), limited to -1 .. 1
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
skip) by four cycles, so that they meet the decisions of the same symbols
at the decision input register (edge 9).

Interpolants are taken in time order: lane 0 to lane ``LANES-1`` of a
cycle, strobed lanes only, with the last interpolants of the previous cycle
carried over. For each on-time interpolant with decision level ``L``
(``dec_valid`` set on its lane), let ``h`` be the interpolant just before
it (a mid-symbol one) and ``Lp`` the level of the previous on-time
decision. Then:

::

    correlator 1  q = (Lp - L) * h, or 0 if h is skipped,
                  the tracker holds, or there is no previous decision (edge 10)
    correlator 2  e = sum of q over the cycle                   (edge 11)
    filter 1      a = e >>> TRACK_SHIFT                         (edge 12)
    filter 2      f = fine + a                                  (edge 13)
    step register if f >= 40960 and sel < 8:  fine = f - 65536, step = +1
                  if f < -40960 and sel > -8: fine = f + 65536, step = -1
                  otherwise fine = f limited to -40960 .. 40960,
                  step = 0, and the range flag is set if it was limited
                                                                (edge 14)
    phase         sel = sel + step; phase registers use the new fine
                                                                (edge 15)

The tracker holds (``a`` taken as 0) while the aperture is not usable,
while ``ref_index`` equals ``ap_index``, or while ``CTRL.hold`` is set.
Reset clears ``fine`` and ``sel``. The range flag is sticky in ``STATUS``.

3.7 Power estimator and weight
------------------------------

The estimator takes the same aligned on-time interpolants and decisions as
the tracker, skipping skipped ones, while the aperture is usable. For each
symbol, with ``amp`` the last block's amplitude (16-bit unsigned, 0 after
reset):

::

    amp_acc   += y * L                                    24-bit signed
    pred       = (amp * L * 13) >>> 4
    noise_acc += satu 24 (|y - pred|)                     24-bit unsigned
    count     += 1

When ``count`` reaches 1024 the block ends: ``amp`` takes
``max(0, amp_acc >>> 12)``, ``m`` takes ``noise_acc >>> 10`` (14 bits),
and the accumulators and ``count`` clear. From the second block after the
estimator starts, a block end also computes

::

    w = satu 8 ((amp << WSHIFT) / (m * m + 1))            integer division

The first block after a start only sets ``amp``. Until the first weight is
computed ``w`` is ``WINIT``. The estimator restarts (accumulators, count,
``amp`` and block counter cleared, ``w`` back to ``WINIT``) whenever the
aperture becomes usable. The weight register loads ``w`` 26 cycles after the
estimator stage of the block's last symbol.

3.8 Weighting
-------------

The weighting multiplies each lane's interpolant by the aperture's weight,
which is forced to 0 while the aperture is not usable:

::

    wsmp_k = strobe_k ? (y_k * w) >>> 4 : 0                    (edge 6)

``wsmp_valid`` and ``wsmp_ontime`` are the lane's strobe and on-time flag.
These outputs are registered at the partition's north edge.

3.9 Combiner, Gardner detector and loop filter
----------------------------------------------

The combiner registers the lane sums of the four apertures'
``wsmp_data`` (``c_k``, 18 bits) with the OR of their ``wsmp_valid`` and
``wsmp_ontime`` (edge 7).

The Gardner detector takes the combined interpolants in time order as the
tracker does. For each on-time interpolant ``o`` with a previous on-time
``op`` and the mid-symbol ``h`` between them:

::

    stage 1  d = (op >>> 6) - (o >>> 6),  h6 = h >>> 6          (edge 8)
    stage 2  e = sum over the cycle of h6 * d                   (edge 9)

The loop filter is proportional-integral:

::

    stage 1  p = (e <<< 4) >>> KP_SHIFT
             i = i + ((e <<< 4) >>> KI_SHIFT), sat 24          (edge 10)
    stage 2  lf = sat 21 (p + i)                                (edge 11)

While no aperture is usable, or ``CTRL.loop`` is clear, ``i`` and ``lf``
hold their values. Reset clears both.

3.10 NCO
--------

The NCO keeps ``acc``, the position of the next interpolant relative to
lane 0 of the current cycle, and the label of the next interpolant. Its
step is ``step = 2^24 + NCO_FREQ + lf``. The update completes in one cycle
(edge 12):

::

    if acc < -0.25:                  a whole symbol is dropped
        acc = acc + 2 step; drop_count += 1; drop flag set
    for k in 0 .. LANES-1:
        m = acc - k
        if m < 1.25:  strobe_k = 1; mu_k = m >>> 14; ontime_k = label
                      label = not label; acc = acc + step
        else:         strobe_k = 0; mu_k = 0; ontime_k = 0
    acc = acc - LANES

The constants are in units of 2^-24 (0.25 is 2^22). ``nco_phase``,
``nco_strobe`` and ``nco_ontime`` are the NCO's registers. Reset sets
``acc`` to 0 and the label to on-time.

3.11 PAM4 slicer and gain control
---------------------------------

For each lane, from ``c_k`` (edge 8):

::

    soft_k = sat 8 ((c_k * g) >>> 16)
    code_k = 3 if soft_k >= 64, 2 if soft_k >= 0, 1 if soft_k >= -64, else 0

``dec_valid[k]`` is set for a strobed on-time lane. Decisions leave as
``dec_valid`` and ``dec_data`` (2 bits a lane). The gain follows the
decisions (edge 9):

::

    err = sum over on-time lanes of (T(code) - |soft|), T = 96 for
          codes 0 and 3, 32 for codes 1 and 2
    g   = g + (err >>> 1), limited to 1 .. 65535

``g`` is 256 after reset and holds while no aperture is usable.

3.12 Framer link
----------------

The on-time soft symbols of each cycle, in lane order, are packed into
beats of two (the first in ``frm_data[7:0]``) while at least one aperture
is usable. A single symbol waits for the next. Beats enter a 32-beat FIFO
ahead of the output register (``frm_valid``, ``frm_data``). ``frm_ready``
drives the output register's load and the FIFO pop directly. A beat that
finds the FIFO full is dropped whole, counted in ``OVF_COUNT`` and flags
``STATUS.overflow``. The framer may hold ``frm_ready`` low for 32 beats in
total at zero offset before a beat is lost.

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
Gardner detector                                      top          2
Loop filter                                           top          2
NCO update                                            top          1
Flight to the partitions, NCO input register          partition    1
Fine offset add into the phase register               partition    1
Shared loop                                                        14
====================================================  ===========  ======

The delay loop is listed below.

====================================================  ======
Stage                                                 Cycles
====================================================  ======
Farrow, weighting, flight and lane sum                7
Slicer, registered decisions                          1
Flight to the partitions, decision input register     1
Correlator                                            2
Tracker filter                                        2
Fine offset and step registers, phase and selector    2
Delay loop                                            15
====================================================  ======

The limits are 18 cycles for the shared loop and 20 for each delay loop.

5. Control
==========

5.1 Usable aperture and reference
---------------------------------

An aperture is usable while ``CTRL.enable`` is set, it is filled, and the
run of consecutive erased words read into ``W6`` is below
``ERASE_LIMIT``. ``ap_usable`` is registered. ``ref_index`` names the
lowest-numbered usable aperture (0 if none) and is registered in the top.
An aperture whose ``ap_index`` equals ``ref_index`` holds its tracker, so
a new reference holds its offset where it stands.

5.2 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and released
through two-flop synchronizers in the top (``dc_reset_sync``). The
synchronized resets are registered once more and sent to the partitions,
so that all four leave reset in the same cycle. The top's own logic of each
domain uses the same registered reset, so every register of a domain leaves
reset on one edge.

A core reset alone returns every core register to its default, returns the
datapath to acquisition (pointers, fill, loops, weights, gain), empties the
framer FIFO (``frm_valid`` falls and a beat on offer is withdrawn) and sets
``STATUS.reset`` for the host. A ring reset alone clears the ring transport
and drops any frame in flight, and leaves every core register and the
datapath as they were. No port accepts a transfer while the logic behind it
is in reset.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``ring_clk``
cycles for ``ring_rst_n``. Both exceed the synchronizer depth plus the
handshake's round trip (2 + 2 cycles of each clock).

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
and the frame is passed on without action. The addressed node carries out
the access on its core registers, sets ``done`` (or ``error`` for an
unknown address), puts the read value in bytes 2 and 3 on a read, and
renews the check byte. A frame that arrives while a node still holds one
is dropped. The host sends one frame at a time and waits for it to return.

The node latency from the last byte in to the first byte out is 1 cycle
for a frame addressed elsewhere, and 1 cycle after the acknowledge of the
core handshake for its own (3 to 7 cycles in all).

Each access to a core register crosses by a four-phase handshake through
``dc_sync``: the ring side holds address, data and direction and raises
``req``; the core side acts on the rising edge of its synchronized
``req``, captures read data, and raises ``ack``; the ring side takes the
read data on its synchronized ``ack`` and lowers ``req``; the core side
lowers ``ack``. A request that is still high when a core reset ends is
served again after it.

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

``mbist_start`` rising while ``mbist_mode`` is set starts March C- on all
twelve SRAMs at once: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); up(r0), with data backgrounds 0x0000 and 0xFFFF. The
controller broadcasts ``mbist_en``, ``mbist_addr``, ``mbist_wdata``,
``mbist_we``, ``mbist_re`` and ``mbist_cmp`` over registered paths. Each
collar drives its SRAMs' BIST ports (port A writes, port B reads), compares
read data with the expected value sent with the read, and keeps a sticky
``mbist_fail``, cleared when ``mbist_en`` rises. No access is made in the
cycle before and after ``mbist_en`` changes. ``mbist_done`` rises at the
end and holds until the next start; ``mbist_fail`` is the OR of the four
collars' flags.

6.3 Scan
--------

Every flop becomes a scan flop after the floorplan and is stitched by
location after global placement: four chains in each partition, and sixteen
at the top, each passing one partition chain and a share of the top's
flops. Until stitching, ``scan_out`` is tied low.
