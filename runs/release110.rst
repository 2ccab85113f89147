.. ===========================================================================
.. release110.rst : TopMetal2 bus spacing runs of release 1.10
.. ===========================================================================

=======================================================================
Release 1.10 runs: KD1, WS1, BS1 to BS4, LY9, KD2, W35
=======================================================================

1. The rule and its check (KD1, WS1)
====================================

The report against commit 4b4cab3 (release 1.9's layouts) names eight
markers of the kit's rule TM2.bR in the top, ``maar_dc:drc:rule/TM2.bR``:
beside a TopMetal2 line wider than 5.0 um, over a parallel run of more
than 50.0 um, the space is at least 5.0 um. The sign-off command's
``drc`` check did not report it in W34.

KD1 runs the kit's own deck on release 1.9's top GDS (``run_drc.py
--table=topmetal2 --run_mode=flat``, whole die, recommended rules on,
4 minutes 10 seconds, 3.4 GB). Its log shows ``Executing rule TM2.bR``,
and it ends with no marker: with the KLayout of this machine the deck's
separation check between TopMetal2 and its own wide parts finds no pair
where both facing lines are wide. The project's check therefore measures
the rule on its own (``make wide_space``, ``tests/wide_space/``): every
space or notch of the merged TopMetal2 under 5.0 um with a projection
over 50.0 um where one of the two edges lies on a part wider than
5.0 um. On release 1.9's top (WS1) it fails with the eight markers of
the report:

::

    maar_dc: 82 TopMetal2 polygons, 9 parts wider than 5.0 um
    FAIL wide_space maar_dc: 8 markers of TM2.bR at (142.60, 1788.00),
      (572.40, 1788.00), (1114.80, 1788.00), (1657.20, 1788.00),
      (2199.60, 1788.00), (2599.40, 1788.00), (1356.00, 1768.00),
      (1356.00, 1748.00)

The partition draws no TopMetal2 and passes. The markers are the three
4 um spaces between the four TopMetal2 buses at the north edge, 16 um
wide on a 40 um pitch: the space under the northmost VDD bus, which the
five VSS taps cut into six pieces (six markers at y = 1,788 um), and the
two full-width spaces below it (y = 1,768 and 1,748 um). Each marker's
place is the middle of its pair of edges; the report's first marker,
(141.10, 1788.00), lies 1.5 um west of WS1's on the same piece.

``make wide_space_bad`` runs the check on drawn lines and passes only if
it flags the four that break the rule and none of the four that keep it,
apart and together:

::

      ok    two wide lines 4.0 um apart: 1 markers, breaks the rule
      ok    two wide lines 5.0 um apart: 0 markers, keeps the rule
      ok    wide and narrow line 4.9 um apart: 1 markers, breaks the rule
      ok    wide and narrow line 4.0 um apart, run 50.0 um: 0 markers, keeps the rule
      ok    wide and narrow line 4.0 um apart, run 50.2 um: 1 markers, breaks the rule
      ok    two lines 5.0 um wide 2.0 um apart: 0 markers, keeps the rule
      ok    notch 4.0 um wide between two wide arms: 1 markers, breaks the rule
      ok    narrow lines 2.0 um apart: 0 markers, keeps the rule
    PASS wide_space_bad: the 4 breaking cases of 8 found, the others kept, alone and together

2. The grid drawn apart (BS1 to BS4)
====================================

BS1 to BS4 are ``make all`` on the working tree at eight threads, with
the grid script changed before placement. Each changed the placement:
in BS1 the first figure of the placement log that differs from W34's is
the placer's first routing estimate, which reads the grid's blockages.
The top's repairs behind the tree and after global routing then take
other paths, and the strip ends outside the floorplan check's 68% within
a point.

====  ===========================================  =========  =========  ===================
Run   Grid and flow                                Strip,     Strip,     Slow setup / fast
                                                   global     final      hold, final, flow
                                                   route                 estimate
====  ===========================================  =========  =========  ===================
BS1   buses 16 um on a 42 um pitch, 5 um apart     66.6%      66.6%      +0.593 / +0.129 ns
BS2   buses 15.25 um on a 40.5 um pitch, 5 um      68.8%      69.1%      +0.582 / +0.116 ns
      apart, the buses' 76 um kept
BS3   BS1, with the repairs behind the tree and    68.8%      69.8%      +0.572 / +0.128 ns
      after global routing on failing paths only
BS4   BS1, with the top's growth for the outline   69.2%      69.6%      not kept
      search measured on BS1 (24.7%): partition
      659.52 x 1617.84 um, strip 178.82 um
====  ===========================================  =========  =========  ===================

In BS1 the repair behind the tree found no failing endpoint (+0.041 ns)
and sized the strip down by about 4,800 um2, where W34's found three
(-0.077 ns) and kept its area; BS1 also took 2,700 um2 fewer hold delay
cells. In BS2 one path into a partition's ``rst_n`` missed by 0.020 ns
after global routing, and the repair there, which sizes every cell
together, upsized 2,446 cells for it; that stage added about 19,000 um2
with its 424 hold buffers. BS3's repairs
on failing paths alone kept the tree's repair from sizing cells down
and ended higher still. The spread of the three grids, 66.6% to 69.1% on
one outline, is wider than the window of two points, so a grid drawn
anew asks for a draw of the top's repairs that may land on either side.
``make flat`` on BS1 gave +0.308 ns setup and +0.072 ns hold.

3. The buses set apart on the routed layout (LY9, KD2)
======================================================

The grid is left as drawn, and the top's final ECO step sets the buses
apart after fill (``flow/maar_dc/bus_spacing.tcl``): each bus below the
northmost gives up the 1 um of its north edge that stands within 5.0 um
of the bus above it, and the TopVia2 arrays on it lose their northmost
row of cuts. The northmost VDD bus keeps its 16 um and its taps, and the
VSS tap pieces stay.

LY9 is ``make all`` on the tree at d0161ec. The step logs ``3 TopMetal2
bus pieces trimmed to stand 5.0 um apart, 207 TopVia2 arrays with fewer
rows``. The final DEF's components, nets and pins are the same as W34's
line for line; its special nets differ only in the three bus pieces
(15 um wide, at 1,730 to 1,745 um, 1,750 to 1,765 um and 1,770 to
1,785 um) and the 207 arrays, now 7 x 5 and 7 x 3 cuts. The strip stays
at 68.0% after global route and 68.1% final. ``make wide_space`` passes
at both levels. KD2 runs the kit's deck on LY9's top GDS with the
TopMetal1, TopVia2 and TopMetal2 tables (flat, recommended rules on,
4 minutes 16 seconds): no marker.

4. Release run (W35)
====================

W35 is ``make signoff`` on a clean checkout of da2b0ff at eight threads,
61 minutes.
Both levels give SIGNOFF PASS and every own check passes, ``make
wide_space`` and ``make wide_space_bad`` among them; the sign-off
command's ``drc`` check finds no marker at either level, as in W34. The
figures that ``--record`` writes are those of W34 at both levels, so
``runs/signoff.csv`` is unchanged, and the partition's layout, both
levels' timing, power, flat timing and the mutant and coverage runs are
those of W34 (the same survivors: 2, 5, 9 and 22, and 106, 107, 109 and
110 in the partition; 3, 13, 18 and 31, and 92, 94, 95 and 99 in the
top). The top's drop at 1.25 times the power is 0.449% on VDD and
0.351% on VSS (0.444% and 0.332% in W34); summed along each partition's
path it is at most 1.111% on VDD and 0.991% on VSS (1.102% and 0.973%),
so the chip may add 0.889% on VDD and 1.009% on VSS between its pads and
the taps. The top's worst current density is 66.1% of the DC limit, on
a Metal1 VDD rail at (2,466.44, 1,780.38) um under the trimmed VSS bus
east of the fifth VDD tap (61.0% on the same rail in W34), and 36.8% on
VSS, within the bound of 70%. The TopMetal2 buses of the final DEF lie
where LY9 put them. ``make doc/images/maar_dc_routed.png`` on W35's
build gives the committed picture unchanged: the trims do not show at
its scale.

``signoff run --release`` then passed on both levels on W35's build,
with the ``runs/signoff.csv`` that W35's ``--record`` wrote in place
(``signoff_excerpts.rst``, section 17):

::

    SIGNOFF PASS dc_aperture: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maar_dc: 31 passed; not applicable: frozen, rebuilt, faults

CI on a clean clone of da2b0ff with an empty home folder passed all
twenty steps in 21 minutes at four threads beside W35, the two new
steps among them (``wide_space`` 6 s, ``wide_space_bad`` 2 s).
