.. ===========================================================================
.. mbist.rst : memory BIST on the final netlists
.. ===========================================================================

======================================
Maar-DC memory BIST on final netlists
======================================

1. Design
=========

Each partition holds three two-port SRAMs (RM_IHPSG13_2P_512x16_c2_bm_bist),
so the block holds twelve. One controller in the top
(``dc_mbist_controller``) tests all twelve at once at the functional clock of
130 MHz. It broadcasts an address, a data word and the write, read and
compare strobes over registered paths to a collar in each partition
(``dc_mbist_collar``). The collar drives the BIST pins of its three SRAMs,
writing on port A and reading on port B, which are the ports that the
elastic buffer uses. It compares each read word with the expected word that
travels with the read, two cycles later, and keeps a sticky fail flag. The
start, done and fail protocol at the pins is given in the integration
notes, section 8.

2. Algorithm
============

The controller runs March C- over the 512 words, first with 0 written as
0x0000 and 1 as 0xFFFF, then with the data inverted. Each march is six
elements:

::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Every cycle of a march makes one access to all twelve SRAMs. The cycle count
from the start is listed below.

=====================================================  ==============
Part                                                   Cycles
=====================================================  ==============
Two elements of one access a word (2 x 512)            1,024
Four elements of two accesses a word (4 x 2 x 512)     4,096
One march                                              5,120
Two marches                                            10,240
Quiet cycles before, after and ahead of done (3 x 4)   12
Start pin register and edge detect                     2
From the ``mbist_start`` edge to ``mbist_done``        10,254
=====================================================  ==============

At 7.692 ns the test takes 78.9 us. With solid data words the march finds
stuck-at, transition and address decoder faults and coupling between words,
but not coupling between the bits of one word, data retention, or faults
seen only by port A reads and port B writes, which the design never makes.

3. Results on the final netlists
================================

Both runs simulate the final netlists of both levels from the top's pins:
the top written from its routed database after the ECO step and the
partition's netlist from its views, with the kit's cell models at zero
delay. The testbench starts MBIST on ``mbist_start``, waits for
``mbist_done``, and reads the top's and every aperture's ``STATUS`` over the
ring. The netlists are those of the layouts of sign-off run W5 (commit
528930e).

The pass run (``make mbist_netlist``) gave the results listed below.

=====================================  ==================================
Figure                                 Result
=====================================  ==================================
Cycles from the start edge to done     10,254
``mbist_fail``                         0
Top ``STATUS``                         0x0009 (reset, MBIST done)
Aperture ``STATUS``, all four          0x000A (bit 4, MBIST fail, clear)
Verdict                                ``MBIST PASS: twelve SRAMs``
=====================================  ==================================

The defect runs (``make mbist_defects``) replace the kit's model with one
that reads bit 6 of word 0x0A5 as 1 on port B in one chosen SRAM, and run
the same test once for each of the twelve positions. A run passes when it
ends with ``mbist_fail`` high, the top's ``STATUS`` showing the failure,
and bit 4 set in the ``STATUS`` of exactly the aperture that holds the
defect. Every position was caught, with the results listed below.

=====================================  ==================================
Figure                                 Result, each of the twelve runs
=====================================  ==================================
Cycles from the start edge to done     10,254
``mbist_fail``                         1
Top ``STATUS``                         0x0019 (reset, MBIST done, fail)
``STATUS`` of the defect's aperture    0x001A
``STATUS`` of the other three          0x000A
Verdict                                ``PASS mbist defect in aperture A
                                       SRAM S caught``, 12 of 12
=====================================  ==================================

The fail flag is kept per partition, so a failure is located to its
aperture and not to one of that aperture's three SRAMs.

4. SRAM model
=============

Both runs use the kit's behavioural model of the macro
(``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal``). It models the array,
the BIST multiplexer of each port, the bit masks, and a write or read at
each port's clock edge with the read word registered at that edge. It does
not model the access time (6.42 ns at the slow corner), setup and hold at
the pins, the ``DLY`` input, the outcome of both ports meeting on one word,
or any fault of the array. Its content starts unknown. The results are
therefore estimates: they show that the controller, the broadcast paths,
the collars and the reporting of the final netlists work against an ideal
memory and catch the one defect that the test places. Timing of the BIST
paths at 130 MHz is covered by the sign-off command in the mbist mode, not
by these runs.

5. Commands
===========

The commands that repeat the runs are listed below. Each writes its log to
``build/netsim``.

============================================  ===================================
Command                                       Run
============================================  ===================================
``make mbist_netlist``                        pass run on the final netlists
``make mbist_defects``                        a defect in each of the twelve SRAMs
``make mbist_netlist MBIST_DEFECT="2 1"``     one defect, aperture 2, SRAM 1
``make mbist_netlist TOP_DB=<database>``      the top written from another database
============================================  ===================================

``make mbist_defects`` prints ``PASS mbist defect in aperture A SRAM S
caught`` for each position and fails if any defect goes unseen.
