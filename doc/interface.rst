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
``wsmp_amplitude``     out    16      expected weighted level of a symbol of 1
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
                                            done, [4] mbist fail, [11:8]
                                            ``ap_usable``, [13:12] ``ref_index``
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
                                             fail
0x09     ``SELECT``       RO      0x0000     [4:0] selector ``sel``
0x0A     ``FINE``         RO      0x0000     fine offset bits 17:2
0x0B     ``WEIGHT``       RO      0x0000     [7:0] weight in use
0x0C     ``ERASE_RUN``    RO      0x0000     [7:0] erased words in a row,
                                             saturating
=======  ===============  ======  =========  ===================================
