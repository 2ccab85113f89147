.. ===========================================================================
.. integration.rst : notes for placing Maar-DC in the chip
.. ===========================================================================

==========================
Maar-DC integration notes
==========================

1. Block
========

``maar_dc`` is delivered as one hard block of 2855.04 x 1903.36 um
(5.434 mm2, run R3 in runs/). It is placed
with its south edge facing the four optical front ends, its east edge facing
the PAM4 framer and its north edge facing the chip's core supply pads. The
four ``dc_aperture`` partitions inside it need no handling by the chip.

2. Pins and sides
=================

The pins are grouped by edge as listed below. Widths and functions are
given in the interface specification, section 1, and exact positions in
the block's LEF.

=====================  =====================================================
Edge                   Pins
=====================  =====================================================
South-west corner      ``clk``
South                  ``adc0_*`` to ``adc3_*``, aperture 0 at the west, each
                       bus in lane order below its partition
East                   ``frm_valid``, ``frm_ready``, ``frm_data``
North                  ``ring_*``, and the VDD and VSS taps (section 4)
West                   ``rst_n``, ``mbist_*``, ``test_mode``, ``scan_en``,
                       ``scan_in``, ``scan_out``
=====================  =====================================================

3. Clock and port timing
========================

``clk`` enters at the south-west corner from the front end's divider. Inside
the block its insertion delay is at most 5.1 ns and its skew at most 0.7 ns
over all registers. The port budgets below count from the mean arrival of
``clk`` at the block's registers, not from the ``clk`` pin.

=================================  ===========  ===========================
Ports                              Budget       Direction
=================================  ===========  ===========================
``adc*``                           3.5 ns       input delay
``frm_valid``, ``frm_data``        3.1 ns       output delay
``frm_ready``                      3.1 ns       input delay
``ring_in_*``, ``ring_out_*``      25 ns        input and output delay
=================================  ===========  ===========================

The chip's clock plan must therefore clock the front ends and the framer
from points that are balanced against the block's insertion delay. The
measured insertion stands in runs/. The minimum delays are zero at every
port, so no input may change before the clock reaches the block's
registers.

The framer must assume the following of the east-edge link:

* ``frm_valid`` and ``frm_data`` come from registers next to the east pins
  and settle 3.1 ns before the next clock edge at the block's registers.
* ``frm_ready`` is not registered in the block. It drives the output
  register's load and the FIFO pop directly, so its 3.1 ns budget covers
  the framer's clock to output and the wire to the east pin.
* A beat moves in each cycle in which ``frm_valid`` and ``frm_ready`` are
  both high. The first soft symbol is in ``frm_data[7:0]``.
* At zero frequency offset the block offers one beat in every cycle
  (520 Mb/s). The framer may hold ``frm_ready`` low for at most 32 beats in
  total before beats are dropped, so it must take a beat in each cycle on
  average. Dropped beats are counted in ``OVF_COUNT``.
* No beats are offered while no aperture is usable.
* A core reset withdraws a beat on offer. ``frm_valid`` then falls without
  a transfer.

4. Supply
=========

Five VDD and five VSS taps lie on TopMetal2 along the north edge, and they
are the block's only supply connections. All ten must be joined to the
chip's core supply. The block's grid analysis takes the taps as ideal
sources, so the drop from the pads to the taps belongs to the chip's own
budget.

The current that the taps carry is estimated below. The measured power of
the peak workload will replace these figures in runs/.

=================================================  ========================
Item                                               Estimate
=================================================  ========================
Peak workload power                                200 to 300 mW
Current per net at 1.2 V                           170 to 250 mA
Current per net at 1.25 times peak                 up to 310 mA
Current per tap at 1.25 times peak                 about 63 mA
=================================================  ========================

5. Reset
========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized inside the block and clears only its own clock domain. Their
effects are given in the specification, section 5.2.

The minimum lengths are listed below. They count cycles of a running
clock, so both clocks must run while their resets are held.

===============  ==============  ===============  ===========================
Reset            Clock           Minimum length   Release inside the block
===============  ==============  ===============  ===========================
``rst_n``        ``clk``         16 cycles        3 or 4 edges after the pin
``ring_rst_n``   ``ring_clk``    8 cycles         3 or 4 edges after the pin
===============  ==============  ===============  ===========================

At power-up both resets are held for at least their minimum lengths. They
may be released in either order. The ring takes no frame until its reset
has been released inside the block. A ring access to a core register that
arrives during a core reset is held by its node and carried out after the
reset ends.

A core reset alone sets ``STATUS.reset``, and the host must then program
the block again. A ring reset alone leaves the datapath and every core
register as they were. In ``test_mode`` both resets follow the ``rst_n``
pin.

6. Configuration ring
=====================

The host reaches every register through the ring. The frame format is given
in the specification, section 5.3, and the registers in the interface
specification, section 3.

The host must send one frame at a time and wait for it to return on
``ring_out_valid`` and ``ring_out_data``, with ``done`` or ``error`` set,
before it sends the next. A frame that meets another one still held by a
node is dropped, and so is a frame in flight during a ring reset. Neither
returns, so the host needs a time-out. Before it repeats a timed-out write,
the host should read the register back, because some writes (such as those
to W1C bits and counters) act again when repeated.

After reset every aperture is enabled with a coarse offset of 64 words. For
normal operation the host sets each aperture's ``COARSE`` to its share of
the differential fiber skew, then waits for ``STATUS.usable`` of the
apertures in use.

7. Modes and test
=================

The block has three modes, selected by ``test_mode``, ``scan_en`` and
``mbist_mode`` as the specification gives in section 6.1. Other
combinations of these pins are not supported.

7.1 Memory BIST
---------------

MBIST tests all twelve SRAMs at once at the functional clock of 130 MHz. It
is run as follows:

1. Hold ``test_mode`` and ``scan_en`` low and set ``mbist_mode``.
2. Raise ``mbist_start``.
3. Wait for ``mbist_done`` to rise, then read ``mbist_fail``. A high
   ``mbist_fail`` means that at least one SRAM failed. Both flags can also
   be read in the top node's ``STATUS`` register.
4. Clear ``mbist_mode`` and apply a core reset.

MBIST overwrites the elastic buffers, so the datapath must restart from a
core reset before functional use, and the host then programs the block
again.

7.2 Scan
--------

All flops are scan flops on sixteen chains, from ``scan_in[i]`` to
``scan_out[i]``. Each chain passes one partition chain and a share of the
top's flops. Chain lengths are reported with the scan insertion in runs/.

Scan is run with ``test_mode`` high and ``mbist_mode`` low, at up to 25 MHz
on ``clk``. ``scan_en`` high shifts and low captures, and both are timed at
that clock. In ``test_mode`` the ring domain is clocked from ``clk``, so
``ring_clk`` is not needed, and both resets follow ``rst_n``, which must
therefore be held high during shift.

8. Hand-off views
=================

``make views`` builds the views listed below from the routed database of
each level. The file names will be given here once they are fixed in the
Makefile.

=============  ========================================================
View           Content
=============  ========================================================
GDS            ``maar_dc`` with the four partitions merged in
LEF            abstract of ``maar_dc``: outline, pins, taps and
               obstructions
Liberty        timing model of ``maar_dc`` for each corner,
               slow_1p08V_125C and fast_1p32V_m40C
Netlist        routed gate-level netlist with scan chains and SRAMs
SPEF           extracted parasitics for each corner
SDC            constraints for each mode: func, shift and mbist
=============  ========================================================

The partition's own GDS, LEF and Liberty are built as well, because the
top is assembled from them, but the chip needs only the views of
``maar_dc``. The SRAM's fast view in the kit is characterized at -55 C, and
it stands in the fast corner beside the cells' -40 C view. The state of
the database that the views come from is recorded in runs/.
