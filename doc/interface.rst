.. ===========================================================================
.. interface.rst : ports and registers of both levels
.. ===========================================================================

=================================
Maar-DC ports and ring registers
=================================

1. Top level ports
==================

The top level ``maar_dc`` has the ports below. ``N`` is the aperture number
0 to 3. Every input and output is registered next to its pin except
``frm_ready``, the clocks, the resets and the scan and test controls.

=====================  =====  ======  ===========  ==============================
Port                   Dir    Width   Edge         Function
=====================  =====  ======  ===========  ==============================
``clk``                in     1       south-west   core clock, 130 MHz
``rst_n``              in     1       west         core reset, active low
``adcN_valid``         in     1       south        sample word valid
``adcN_data``          in     40      south        four 10-bit samples, lane 0 low
``adcN_ovr``           in     4       south        overrange flag a lane
``frm_valid``          out    1       east         beat on offer
``frm_ready``          in     1       east         framer takes the beat
``frm_data``           out    16      east         two soft symbols, first in 7:0
``ring_clk``           in     1       north        ring clock, 20 MHz
``ring_rst_n``         in     1       north        ring reset, active low
``ring_in_valid``      in     1       north        ring byte valid
``ring_in_data``       in     8       north        ring byte
``ring_out_valid``     out    1       north        ring byte valid
``ring_out_data``      out    8       north        ring byte
``mbist_mode``         in     1       west         MBIST mode select
``mbist_start``        in     1       west         rising edge starts MBIST
``mbist_done``         out    1       west         MBIST finished
``mbist_fail``         out    1       west         an SRAM failed
``test_mode``          in     1       west         scan mode
``scan_en``            in     1       west         scan shift enable
``scan_in``            in     16      west         scan chain inputs
``scan_out``           out    16      west         scan chain outputs
=====================  =====  ======  ===========  ==============================

2. Partition ports
==================

The partition ``dc_aperture`` has the ports below. All but ``adc_*`` are on
its north edge.

=====================  =====  ======  ========================================
Port                   Dir    Width   Function
=====================  =====  ======  ========================================
``clk``                in     1       core clock
``rst_n``              in     1       synchronized core reset, active low
``ring_clk``           in     1       ring clock (``clk`` in ``test_mode``)
``ring_rst_n``         in     1       synchronized ring reset, active low
``ring_in_valid``      in     1       ring byte valid
``ring_in_data``       in     8       ring byte
``ring_out_valid``     out    1       ring byte valid
``ring_out_data``      out    8       ring byte
``ap_index``           in     2       aperture strap
``adc_valid``          in     1       sample word valid (south edge)
``adc_data``           in     40      samples (south edge)
``adc_ovr``            in     4       overrange flags (south edge)
``ap_usable``          out    1       aperture usable
``ap_joined``          out    1       aperture usable and joined to the sum
``ref_index``          in     2       reference aperture
``wsmp_valid``         out    4       weighted sample strobes
``wsmp_ontime``        out    4       on-time labels of the strobes
``wsmp_erased``        out    4       skipped lane of an active aperture
``wsmp_data``          out    64      weighted samples, 16 bits a lane
``wsmp_active``        out    1       weight in use is not 0
``wsmp_amplitude``     out    28      expected weighted level of a symbol of 1
                                      (15:0), the aperture's light (21:16) and
                                      its clarity (27:22)
``wsmp_weight``        out    8       weight that forms the next ``wsmp_data``
``nco_phase``          in     48      lane phases, 12 bits a lane (Q2.10)
``nco_strobe``         in     4       lane strobes
``nco_ontime``         in     4       lane on-time labels
``dec_valid``          in     4       decision valid a lane
``dec_data``           in     8       decision codes, 2 bits a lane
``mbist_en``           in     1       BIST ports selected
``mbist_addr``         in     9       BIST address
``mbist_wdata``        in     16      write data, or expected read data
``mbist_we``           in     1       BIST write
``mbist_re``           in     1       BIST read
``mbist_cmp``          in     1       compare the read data of this read
``mbist_fail``         out    1       sticky compare failure
``test_mode``          in     1       scan mode
``scan_en``            in     1       scan shift enable
``scan_in``            in     4       scan chain inputs
``scan_out``           out    4       scan chain outputs
=====================  =====  ======  ========================================

3. Ring registers
=================

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. An
unknown address sets the frame's ``error`` bit. A frame to a node whose core
is in reset, or one whose request was still pending when the core left
reset, also returns with ``error`` and has no effect. The host then reads
``STATUS`` and repeats the access. W1C bits clear where a 1 is
written. Where a write and a hardware update of one register meet in one
cycle, the hardware set wins for status bits and the write wins for
counters.

The top node (node 0) has the registers below.

=======  ==============  ======  =========  ====================================
Addr     Name            Access  Default    Content
=======  ==============  ======  =========  ====================================
0x00     ``CTRL``        RW      0x0001     [0] loop: loop filter runs
0x01     ``KP_SHIFT``    RW      0x0004     [3:0] proportional shift
0x02     ``KI_SHIFT``    RW      0x000C     [4:0] integral shift
0x03     ``NCO_FREQ``    RW      0x0000     [15:0] signed step offset, 2^-24
0x04     ``TEST``        RW      0x0000     [0] start MBIST (self-clearing)
0x08     ``STATUS``      RO/W1C  0x0001     [0] reset (W1C), [1] drop (W1C),
                                            [2] overflow (W1C), [3] mbist
                                            done, [4] mbist fail, [5] third
                                            lane (W1C), [11:8] ``ap_usable``,
                                            [13:12] ``ref_index``
0x09     ``DROP_COUNT``  RW      0x0000     symbols dropped by the NCO, saturating;
                                            a write clears it
0x0A     ``OVF_COUNT``   RW      0x0000     beats dropped at the FIFO, saturating;
                                            a write clears it
0x0B     ``ID``          RO      0x4D44     block identifier
0x0C     ``GAIN``        RO      0x0100     slicer gain ``g``
=======  ==============  ======  =========  ====================================

Each aperture node (nodes 1 to 4) has the registers below.

=======  ===============  ======  =========  ===================================
Addr     Name             Access  Default    Content
=======  ===============  ======  =========  ===================================
0x00     ``CTRL``         RW      0x0001     [0] enable, [1] hold tracker
0x01     ``COARSE``       RW      0x0040     [8:0] read offset in words, written
                                             values limited to 2 to 500; a
                                             write restarts the fill
0x02     ``ERASE_LIMIT``  RW      0x0008     [7:0] erased words before unusable
0x03     ``TRACK_SHIFT``  RW      0x0003     [3:0] tracker gain shift
0x04     ``WCFG``         RW      0x0780     [7:0] ``WINIT``, [11:8] ``WSHIFT``
0x08     ``STATUS``       RO/W1C  0x0008     [0] usable, [1] filled, [2] range
                                             (W1C), [3] reset (W1C), [4] mbist
                                             fail, [5] in sum, [6] held out
                                             (W1C)
0x09     ``SELECT``       RO      0x0000     [4:0] selector ``sel``
0x0A     ``FINE``         RO      0x0000     fine offset bits 17:2
0x0B     ``WEIGHT``       RO      0x0000     [7:0] weight in use
0x0C     ``ERASE_RUN``    RO      0x0000     [7:0] erased words in a row,
                                             saturating
=======  ===============  ======  =========  ===================================

4. Combining status
===================

Release 1.3 adds three status bits, which show the host how the apertures
are combined. They use bits that read 0 in release 1.2, so the register
map and every other bit stay as they were. The table below gives each bit.

==============  =====  ======  ==========================================
Register        Bit    Reset   Name and kind
==============  =====  ======  ==========================================
aperture 0x08   5      0       ``in_sum``, live, read only
aperture 0x08   6      0       ``held_out``, sticky, W1C
top 0x08        5      0       ``third_lane``, sticky, W1C
==============  =====  ======  ==========================================

``in_sum`` reads 1 while the weight port register ``wsmp_weight`` (``wu`` in
the specification, section 3.8) is not 0, which means that the aperture's
samples enter the combined sum with a weight. ``wu`` takes ``wsel`` one edge
after ``ap_usable`` and the reference flag that form it, so ``in_sum``
follows a change of usability one edge late, on the rise and on the fall.
It reads 0 while the aperture waits to join, and while ``WINIT`` is 0 and
it has not joined.

``held_out`` is set on each edge 5 at which the aperture is usable and
``wu`` loads 0, with ``ap_usable`` the value that forms ``wsel`` on that
edge:

::

    held_out = held_out or (ap_usable and wsel = 0)

It therefore sets for an aligned aperture that never joins, and for a
usable aperture while it waits for its first join. In release 1.3 it
also set in each cycle that the join rule took a joined aperture out of
the sum, and release 1.4 has no such rule (specification, section 3.8). An aperture that is not usable
leaves it as it is. The cases below show it at start and at a change of
reference.

============================================  ==============================
Case                                          ``held_out``
============================================  ==============================
Reference (``ref_index`` names it) becomes    stays 0, and ``in_sum`` reads
usable at edge E                              1 from edge E+1
Aperture 0 disabled, aperture 2 becomes       sets at E+1 and E+2, and
usable first at E                             ``in_sum`` reads 1 from E+3
Non-reference becomes usable                  sets at E+1 and on every edge
                                              until the edge that it joins
``WINIT`` written 0 while a reference         sets on every edge after the
has not joined                                write until its first load
Joined aperture becomes unusable              stays as it was
============================================  ==============================

In the second case ``ref_index`` takes 2 at E+1 and the partition
registers its reference flag at E+2 (specification, section 5.1). The
weight of an aperture that has not joined is ``WINIT`` as the host holds it
in each cycle, so a write of ``WINIT`` acts on the next edge. A reference
weighted 0 has a level of 0, so another usable aperture with a level takes
over as reference (specification, section 5.1). Where there is none, the
sum stays empty, no weight is loaded and ``held_out`` stays set. A host that
starts the block clears ``held_out`` once ``in_sum`` reads 1 at every
usable aperture, and a later read of 1 then reports an aperture that was
held out of the sum since. An aperture that never joins keeps ``in_sum`` at
0, so a start procedure that waits for every ``in_sum`` needs a time limit.

``third_lane`` is set on the edge at which the slicer fills its two symbol
slots (edge 7) from a cycle that holds more than two on-time lanes. Slot 0
takes the lowest on-time lane and slot 1 the highest (specification,
section 3.11), so each lane between them is lost. Such a lane carries a
soft symbol of 0 and, where it is decided, ``dec_valid`` set with the code
of a soft symbol of 0 (2), which is a wrong decision in most cases. The
NCO's labels allow at most two on-time lanes, so the bit stays clear in
normal operation and is set only where the labels of the partitions
disagree. An assertion in the slicer reports such a cycle in RTL
simulation, one edge after the bit is set.

Each sticky bit is cleared by a write of ``STATUS`` with a 1 in its
position, and a write with a 0 there leaves it as it is, so a host writes 1
only to the bits that it clears. Where a set and a clear meet on one edge,
the set wins and the bit reads 1, as for the other status bits.

A core reset (``rst_n``) clears all three bits. The first read that a
core accepts after its reset returns 0 in each of them, with
``STATUS.reset`` set. A read that the core accepted before the reset may
still return, with the word of that earlier cycle. The partitions take the
top's registered core reset, so an aperture's bits clear with the top's.
While the core is in reset the ring nodes refuse every access (section 3),
so no read or clear reaches the bits then. A ring reset (``ring_rst_n``)
alone leaves the bits as they are. A write that the core accepted before
the ring reset still acts, although its frame is dropped, so after a ring
reset the host reads ``STATUS`` before it repeats a clear.

The bits are core registers and reach the ring clock as the other status
bits do. The core accepts an access in the cycle in which its request
synchronizer first shows the request. The read word is the registers'
values in that cycle, and a write or clear acts on the edge that ends it.
The ring node's read data register takes the word on that edge and holds
it until the acknowledge has returned, so a live bit reads its value in the
cycle in which the access was accepted, and a set on the edge of a clear
is not seen by that access.
