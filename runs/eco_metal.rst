.. ===========================================================================
.. eco_metal.rst : metal-only ECO on the spare cells
.. ===========================================================================

=============================
Metal-only ECO on spare cells
=============================

1. Flow
=======

Release 1.4 holds spare groups at both levels (design specification,
section 7.4), so the ECO now changes metal alone. The patched RTL is
synthesized with the full library as before, and that netlist stays the
design's synthesized netlist. The changed ends are found as in release
1.3. Their fan-in is written as a small module whose inputs are start
nets and whose outputs drive the changed ends, and synthesis maps that
module onto the seven spare gate kinds alone. The count step binds each
patch cell to the free spare of its kind nearest the centroid of the pins
that the cell drives and fails when a kind runs short or a cell lies
beyond the reach (100 um for gates, 150 um for flops). The edit then
wires the bound spares, moves the changed ends onto the patch outputs
and leaves the old logic in place. No cell is added, removed, moved or
resized, nothing is repaired, and only the touched nets are routed again.

A start net serves as a patch input where its structure matches the new
netlist's net, with buffers and inverter pairs passed through and the
pins of each AND or OR term taken in any order. Where synthesis built
the logic anew, a net of the release netlist with the same signature
over 8192 random patterns at the registers and ports is taken instead.
Signatures are a guide only, and the equivalence check of each ECO'd
layout against the patched RTL is the proof. At 1024 patterns a weight
bit of the trial patch matched a start net that differs from it only in
a rare case, which 8192 patterns exposed.

A clock gate of the new netlist whose registers match no start gate is
not taken: the start gate of those registers gets the union of their new
enables, and a register whose own new enable is narrower holds its value
through a multiplexer on D. An output port keeps the buffers that drive
it alone, and the patch feeds the first of them, because a spare NOR on
the partition's ``ap_joined`` port read -1.44 ns of setup against the
port's load.

2. Runs
=======

Run M1 is ``make eco-count`` with the trial patch of the weight cut. The
partition's patch needs 400 spare cells and fails the count, since the
new synthesis rebuilt the weight logic and its signal-loss cone. The
top's equivalence points stop with 92 to 104 points undecided, which the
points step refuses. With the two differing ``ref_index`` registers
named by hand the top's patch needs 65 spare cells, and 29 of them lie
beyond the reach.

The counts of M1 at the partition are listed below.

=======  ======  ======
Kind     Cells   Free
=======  ======  ======
aoi      83      58
inv      63      58
mux      6       58
nand     97      58
nor      79      58
oai      72      58
=======  ======  ======

Run M2 is ``make eco``, ``make eco-timing``, ``make eco-equiv`` and
``make eco-check`` with ``ECO=build/eco_try`` and the small patch of
``tests/eco_spares``, which gates the partition's ``ap_joined`` with the
reference flag and the top's MBIST request with a second write data bit.
The edit takes 2 minutes 20 seconds at both levels, views and GDS
included. The results are listed below.

=========================  ==========================  ==========================
Figure                     Partition                   Top
=========================  ==========================  ==========================
Patch cells                3 (inv, nand, nor)          5 (inv, 2 nand, 2 nor)
Spares used                ``spare_54_*``              ``spare_0_*``, ``spare_18_*``
Nets touched, new          8, 3                        13, 5
Cells added, moved         0, 0                        0, 0
Router violations          0                           0
Patch paths, func setup    +0.583 ns                   +3.065 ns
Setup, func / mbist        +0.342 / +0.342 ns          +0.431 / +0.431 ns
Setup, shift               +15.214 ns                  +22.992 ns
Hold, worst of the modes   +0.070 ns                   +0.133 ns
Equivalence to the RTL     proved                      proved
=========================  ==========================  ==========================

The partition's timing equals the release database's. The top's worst
setup path fell from +0.600 to +0.431 ns because the patch reads a net
of that path, whose wire now reaches the spare group 94 um away. Every
start cell of the ECO'd DEF has its master, location and orientation of
the start DEF, and no cell is new.

3. Release 1.5
==============

Run M3 is ``make eco-count`` with the patches of release 1.5, the weight
load skipped while the lost-signal run register holds two. The new
synthesis changes two ends, the join flag's next state and the enable of
the weight register's clock gate, and the matching reuses all but eight
gates. The first count also took the clock gate's scan enable for a
changed end, which synthesis ties and scan insertion wires, and now
leaves it out. Synthesis then mapped the patch onto ten spare gates, seven
of them NAND gates at one a group, and four lay beyond the reach:

::

    FAIL reach: _13_ (nand) lies 109.6 um from its loads, reach 100 um
    FAIL reach: _12_ (nand) lies 121.1 um from its loads, reach 100 um
    FAIL reach: _15_ (nand) lies 128.8 um from its loads, reach 100 um
    FAIL reach: _09_ (nand) lies 121.0 um from its loads, reach 100 um

The patch is therefore mapped by hand onto four gates with the start
pins of its ports listed (``eco/dc_aperture_patch.v`` and
``eco/dc_aperture.connect``), which the count and the edit take in place
of the synthesized patch. Its count passes: two multiplexers, a NAND and
a NOR, at 55 to 61 um from the centroids of their loads (113 um to the
farthest load of the NOR).

Run M4 is ``make eco``, ``make eco-timing``, ``make eco-equiv`` and
``make eco-check`` on those patches. The first hand patch forced the
clock gate off whenever the run register held two, which also blocks a
second cut where a run clears and completes again in one cycle. Its
equivalence with the RTL of the load skip was not proved (inconclusive
after 524 seconds). The RTL now states that rule (specification 3.7),
and the second run proved the partition equal to it in 106 seconds and
the top in 19. The results are listed below.

=========================  ==========================  ==========================
Figure                     Partition                   Top
=========================  ==========================  ==========================
Patch cells                4 (2 mux, nand, nor)        none
Spares used                ``spare_41_mux_0``,         none
                           ``spare_46_mux_0``,
                           ``spare_46_nand_0``,
                           ``spare_46_nor_0``
Nets touched, new          13, 4                       0
Ends moved                 2                           0
Router violations          0                           0
Patch paths, func setup    +0.398 ns                   none
Setup, func / mbist        +0.342 / +0.342 ns          +0.477 / +0.477 ns
Setup, shift               +15.214 ns                  +22.993 ns
Hold, worst of the modes   +0.070 ns                   +0.133 ns
Equivalence to the RTL     proved                      proved
=========================  ==========================  ==========================

The top's final DEF is release 1.4's byte for byte, so its ECO
configuration has no ``[frozen]`` table: the sign-off command takes none
whose start is the final layout itself. The partition's frozen check
passed on M4's layout with the join flag and the weight register under
``except``.

Runs MU1 and MU2 are the partition's mutant check on M4's build. MU1
drew only in the changed modules and caught 23 of 30 (bar 85%) and 16 of
20 control mutants. Its only mutant in the new logic, ``signal_low``
stuck at 1, was caught by ``status_bits``. Seven survivors keep the
estimator's clock gate open or change its pipeline flags, which no port
shows (release notes, section 7.7). MU2 drew over every module, as
release 1.4 does, and passed, so the ECO configurations draw so.

4. Not done
===========

The spare check failed on M2's layouts, because it asked every spare
output to stay open and every input to stay tied::

    FAIL spare_inputs_tied: 1025 inputs; floating 0 , driven by logic 5 spare_54_inv_0/A ...
    FAIL spare_outputs_open: 468 outputs, connected: 3 spare_54_inv_0/Y spare_54_nand_0/Y spare_54_nor_0/Y

It now lists the spares used in each group and judges the reach of the
free ones, and takes used spares on an ECO'd layout.

A patch that needs a register fails the patch step, since spare flops
are not wired to a clock leaf, the reset and a scan chain yet; release
1.5 uses none. The binding weighs the distance to a cell's loads alone,
not the slack of the start nets that it reads. Synthesis maps a patch
onto the spare kinds without regard to how many of each kind lie within
reach, which is why release 1.5's patch was mapped by hand.
