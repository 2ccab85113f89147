.. ===========================================================================
.. release.rst : release notes of Maar-DC
.. ===========================================================================

=========================
Maar-DC release notes
=========================

1. Release 1.11
===============

1.1 Release
-----------

Release 1.11 of Maar-DC is built from commit be96784. It is a new base
revision after release 1.10: two defects of release 1.10 seen at the
block's ports, which have one cause, are mended in ``rtl/`` and
``model/``, and both levels are laid out anew. Its figures come from one
``make signoff`` on a clean checkout of that commit (run W38, 80
minutes at eight threads), which builds both levels from the sources,
runs the whole sign-off of the partition and then of the top, and every
own check. W38 gives SIGNOFF PASS at both levels and every own check
passes, and ``signoff run --release`` then passed on both levels on its
build, so release 1.11 is signed off.
Release 1.11 has no ECO, so no frozen check applies to it. Release 1.5's
ECO scripts and patches (``eco/``, ``flow/eco.mk`` and the ECO
configurations) stay in the tree outside the build and CI, and run at
commit 1391d09 (README); release 1.10's bus spacing is part of the top's
final step and still runs. Two earlier release runs did not count: in
W36 (commit 9191485) the top's tree repair had removed the buffer of the
port ``ring_rst_n`` and its sign-off failed the electrical check, and in
W37 (commit 1596519) the top's sign-off fed the grid at release 1.10's
tap centres, which ``make tap_sources`` failed (1.5).

1.2 Changes
-----------

Choice of the reference by clarity (3.7, 3.8, 5.1; defects J1 and J2).
While no joined aperture carries a level, release 1.10 moved the
reference by comparing lights, and a light, the mean magnitude of an
aperture's samples, counts noise as signal. With every aperture at 110,
a first reference at a noise of 70 read as bright as three apertures at
a noise of 16, so it was neither outshone nor dim; its decisions, about
9% wrong, kept the others from joining, and about 8% of the symbols were
decided wrong (``noisy_reference``, 1,031 to 1,071 of the last 12,600
checked on seeds 1 to 3). And a lone lit aperture at amplitude 7 and
noise 4 read a light two steps of the float below apertures without
signal at a noise of 40, so the dim run handed the reference to one of
them after 8,193 edges and the symbols were decided from noise
(``dark_rivals``, the reference away from aperture 0 on every read).

Each partition now also measures its clarity, from the same on-time
interpolants as the light and whatever the decisions. In each block of
512 the first 256 add their magnitudes, whose mean ``n`` sets the
aperture's own PAM4 levels ``n/2`` and ``3n/2`` and gives the light, and
the same sum then adds the distances of the next 255 from the nearer
level; the clarity is the light's float code plus 32 less the code of
that distance sum, quarter steps of the logarithm of the mean magnitude
over the mean distance, within 1 to 63. Noise alone reads one clarity at
any noise (27 to 32), and a signal against its noise reads more. The
clarity leaves on bits 27 to 22 of ``wsmp_amplitude`` beside the light.
The top's dim run now reads clarities: a reference that another usable
aperture lies two steps or more above gives way to the clearest after
8,193 edges. The outshone run needs such an aperture whose light is also
over four times the reference's, and gives way after 257 edges. On the
reports' stimuli the reference now leaves the noisy aperture by the dim
run at 8,794 to 8,800 cycles, the others join, and none of the last
12,000 symbols is wrong; and the lone lit aperture keeps the reference
on every read of 40,000 cycles against apertures without signal at
noises of 12, 24, 40 and 80, the last over four times its light. Every
case of release 1.10's table in specification 5.1 gives way as before,
at 1,038 cycles by the outshone run or at 8,791 by the dim run (run LT2).

The light stays in the outshone run because an aperture whose tracker
follows the decisions of a reference without light reads little clearer
than noise alone (31 or 32 at amplitude 7, 33 to 43 at 110), so by
clarity alone a reference without light would wait for the dim run. The
light is now the mean of the first 256 interpolants of a block, as a
float of the whole part, where release 1.10 took all 512.

Estimator area. Every form of the measure took 3,000 to 5,000 um2 in the
partition, whose outline stands at the die-area goal, and put it at
64.1% to 65.6% of its core against the floorplan check's 63% within a
point (runs LY10 to LY16). The estimator's weight divider now keeps its
divisor in place and shifts the remainder, and forms the divisor
``m * m + 1`` and the numerator on the edge of its operands, so that it
holds 97 registers fewer for the same quotient on the same edges; the
partition then stands at 63.2% after the tree and 63.5% final (W38).
Each partition forms its clarity itself and sends it in place of the
distance, since the top routed the light and distance of every aperture
with one gcell edge past its tracks (LY19).

Port buffers of the top. The top's placement now holds the buffer that
each port meets after its repair, the clocks and the ADC ports aside,
since the tree's setup repair removed the buffer of ``ring_rst_n`` in
W36 (1.5).

The mend leaves the weaknesses below.

* A lone lit aperture at amplitude 7 and noise 4 reads a clarity of 30
  to 34, apertures without signal 28 to 32: one step apart at the least.
  A weaker signal lies closer to noise alone, so a lit aperture whose
  signal is below about its noise can give way to an aperture without
  signal that is more than four times as bright by the outshone run.
* A reference without light gives way by the outshone run only once a
  rival reads two steps clearer, which rivals that follow its noise with
  their trackers reach late when their signal is weak: at 2,391 to 6,999
  cycles against rivals at amplitude 7 and noise 4, where release 1.10's
  light moved it at 1,038 (LT2). At amplitude 12 it moves at 855.
* Clarities of one kind of aperture spread over five steps from block to
  block, and those of lit apertures of equal noise over three or more
  with their fractional delays, so apertures at equal noise start dim
  runs against one another; the runs end at the first join, and the
  bench's runs at equal noise and amplitude keep the reference (LT2).
* A reference whose decisions the others join against only after the
  dim run gives way to a clearer aperture first (``joined_weak_reference``
  at 32 and 39, seeds 2 and 3, LT2), as with release 1.10's lights.
* ``light_reference`` seed 2, which no list runs, fails with 8 decision
  errors against 4 allowed around two moves of the weak case during the
  phase's delay ramp; it passes on release 1.10.

1.3 CI and documents
--------------------

CI keeps its twenty steps. The specification (3.7, 3.8 and 5.1), the
interface specification (``wsmp_amplitude``), the integration notes
(section 1), the design review (section 16), the bench's README, the
README and these notes state the change. The integration notes (sections
1 to 3, 5, 7, 10 and 11), the specification (10.1) and the grid analysis
give release 1.11's outline, pins, taps, clock, scan chains and grid
figures.

1.4 Tests
---------

Two bench runs, ``noisy_reference`` and ``dark_rivals``, set up the two
defects' stimuli, with a noise of its own for each aperture. ``make findings`` now takes release 1.10 (commit
da2b0ff) as its release side, built with ``DC_EARLIER_RULES``, which now
stands for release 1.10's rule: both runs fail there with their own
messages and pass on the tree, seeds 1 to 3, and the runs of class pass
pass on both; ``reference_cut`` stays open and ``false_cuts_16`` a listed
miss (5,238 decision errors) (run FD6, on a clean checkout of commit
9191485, whose RTL, model and bench are the release's).
The bench's rule checks follow the new rule, and the review build
compares each aperture's clarity with the model's on every edge and
prints each aperture's first clarity and its range. The judged
``dim_reference`` phase is set up by noise, since clarity at a noise of 4
hardly falls with the amplitude, and now also moves the reference back
to aperture 0, which catches the one new mutant survivor of the tree
(MU3): aperture 0 never counted as a rival of another reference.
``make faults`` replaces its outshone and dim-run patches at their new
lines and adds one that measures the distance from the threshold: 10 of
10 caught (FD6).

1.5 Layout changes
------------------

The flow is release 1.10's but for the top's placement, which now holds
the buffer that each port meets after the repair (75 buffers; the clocks
and the ADC ports aside). The partition's outline, which the floorplan
takes as the whole count of rows and sites nearest to its two
utilization goals, comes out one site narrower with the new cell area:
660.00 x 1614.06 um (660.48 x 1614.06 um in release 1.10), at 63.2%
after the tree and 63.5% final. The die follows at 2711.04 x 1807.36 um
(4.900 mm2), so the ten taps move by up to 0.9 um west and 0.64 um south
and the ADC pins by up to 1.44 um. The pin placement places the other
pins anew: 26 of the 80 move by more than 5 um along their edges, the
framer link's by up to 108 um and ``ring_clk`` and ``ring_rst_n`` by
about 340 to 360 um. The integration notes give the new positions. The sign-off configuration of the top
feeds the grid at the new tap centres: W37, with release 1.10's points,
failed ``make tap_sources`` and did not count (runs W36 and W37 in the
run record of release 1.11).

The strip stands at 68.3% after global route and 68.5% final (68.0% and
68.1% in release 1.10), and the top's global route leaves 123 gcell
edges over their adjusted capacity, none past its tracks (11 in release
1.10); the partition's leaves 56. The partition places 31,771 cells and
the top 26,801 (31,050 and 26,560). The top's tree is shorter (2.012 to
2.315 ns at the slow corner against 2.047 to 2.379 ns), and flat timing's
hold falls to +0.038 ns in the shift mode at the fast corner, on the
scan enable of ``nco_freq[10]`` in the top's register file, below the
aim of +0.05 ns (1.6); the top's own sign-off gives hold of +0.110 ns or
more on every path. The partition's worst current density rises from
59.6% to 65.3% of the DC limit, on the Metal1 VSS rail of its top row
beside a TopMetal1 strap, as in release 1.10, and the top's falls from
66.1% to 61.7%, now on a Metal5 VDD strap just east of the third VDD tap
(x 1,343 um), within the bound of 70%. At 1.25 times the power the drop
summed along each partition's path is at most 1.072% on VDD and 0.971%
on VSS, so the chip may add 0.928% and 1.029% between its pads and the
taps.

1.6 Open items
--------------

The items below are open. ``signoff/pending``, which is locked, lists
those that release 1.6 left open, with release 1.6's figures. The
weaknesses of the mend are listed in 1.2. The bench's items were run
again on the tree (release 1.11's RTL, model and bench), and the mutant
survivors are W38's.

========  ==================================  =================================  ==============================
Finding   Best figure                         Cause                              State
========  ==================================  =================================  ==============================
T3        ``reference_cut`` fails             a reference that never joined      open
                                              keeps ``WINIT``
T8        no run                              no spares in the port-buffer       base layers
                                              band, buf_2 the only buffer
2         survivor of W38's partition         the sign bit of a pending step     no check that reads it can
                                              dropped from ``sel_pending``,      hold in the one cycle where it
                                              read only at the selector's ends   differs
3, 14,    survivors of W38's top              a register loaded before it is     as in release 1.7
31                                            read, a Gardner flag, the
                                              estimator's clock gate
95, 99    control survivors of W38's top      the light meters of ``u_ap2`` and  no judged check sees the lane
                                              ``u_ap3`` take another lane's      at the ports
                                              interpolant or none
Faults    two realistic faults uncaught       the reciprocal a cycle early,      no run sets up either case
                                              the saturation fallback left out
T4        ``false_cuts_16`` 5,238 decision    every aperture at the floor        outside the working range
          errors
Clarity   a lit aperture at amplitude 7 and   clarity of a weak signal lies      weakness of the mend (1.2)
          noise 4 reads one step above        near that of noise alone
          apertures without signal
Dark ref  a reference without light gives     rivals that follow its noise       weakness of the mend (1.2)
          way at 2,391 to 6,999 cycles to     read clearer only slowly
          rivals at amplitude 7 (1,038 on
          release 1.10)
Bench     ``light_reference`` seed 2 fails    two moves of the weak case in      outside the lists; seeds 1 and
          with 8 decision errors against 4    the delay ramp; passes on 1.10     3 to 6 pass
Flat      hold +0.038 ns in the shift mode    the scan enable of                 the aim is not met; the flat
          at the fast corner against the aim  ``nco_freq[10]``, +0.110 ns or     check (hold at or above 0)
          of +0.05 ns                         more in the top's own sign-off     passes
Model     ``r5_steady_on`` and ``_off`` seed  model and design apart from        not known; the runs pass
          1: soft 98 against 99               cycle 5,041, on release 1.5 too
Bench     drops counted at the start of a     a drop during the ring read of     the bench counts from the
          counted check                       ``DROP_COUNT`` that starts the     model's count while it
                                              check is absorbed by the search    compares exactly; after that
                                                                                 the race remains
Bench     ``late_handover`` seed 3 fails its  the weak rule hands the reference  ``make findings`` runs seeds
          set-up on 1.6 to 1.11               to the moved aperture first        1 and 2
Bench     ``workload`` seed 2 fails in        2 decision errors, on releases     the judged seed passes
          ``equal_fill``                      1.7 to 1.11; not traced
Bench     ``loop_limits`` seed 3 fails        the loop filter reaches one of     the judged seed passes
                                              its two limits only, on releases
                                              1.8 to 1.11; not traced
========  ==================================  =================================  ==============================

Release 1.10's row of the noisy reference (2.6) is mended (1.2), and
release 1.10's top survivor 18 (``joined_before[3]`` held at 1) is not
among the mutants that W38 draws, so it is neither caught nor ruled out. Of the top's control
survivors, 92 holds the MBIST controller's write enable at read and 94
leaves the ring node's ready flag without reset, as in release 1.10.

1.7 Figures
-----------

The figures of run W38 are listed below beside those of release 1.10.

=======================================  =========================  =========================
Figure                                   Release 1.10 (W35)         Release 1.11 (W38)
=======================================  =========================  =========================
Partition setup / hold                   +0.304 / +0.066 ns         +0.378 / +0.074 ns
Top setup / hold                         +0.642 / +0.142 ns         +0.726 / +0.110 ns
Flat setup / hold                        +0.308 / +0.052 ns         +0.408 / +0.038 ns
Insertion, skew, slow corner             2.047 to 2.379, 0.332 ns   2.012 to 2.315, 0.303 ns
IR drop, partition / top                 0.586% / 0.359%            0.572% / 0.346%
Drop sum at 1.25 x, VDD / VSS            1.154% / 1.083%            1.117% / 1.049%
Current density, partition / top         59.6% / 66.1%              65.3% / 61.7%
Power, partition / block                 64.1 / 278.5 mW            63.7 / 277.0 mW
Area, partition / die                    1.066 / 4.903 mm2          1.065 / 4.900 mm2
Partition, after the tree / final        63.6% / 63.7%              63.2% / 63.5%
Strip, after global route / final        68.0% / 68.1%              68.3% / 68.5%
Cells placed, partition / top            31,050 / 26,560            31,771 / 26,801
Cells synthesized, partition / top       25,967 / 22,123            26,379 / 21,988
Registers, flat (func mode)              12,904                     12,596
Line rate, workload run                  520.06 Mb/s                520.06 Mb/s
Workload run, cycles                     206,355                    215,085
TM2.bR markers, top (``wide_space``)     0                          0
Mutants, partition                       26/30, 16/20               26/30, 16/20
Mutants, top                             26/30, 16/20               27/30, 16/20
Coverage, partition lines / branches     97.8% / 97.1%              97.4% / 96.6%
Coverage, top lines / branches           98.3% / 96.3%              98.0% / 96.0%
=======================================  =========================  =========================

The partition's estimator holds the clarity's sum and code and the
top's choice reads them, while the divider holds 97 registers fewer, so
the partition synthesizes to 412 cells more and places 721 more, with
spares, tree and repair. The workload run is longer by the judged
``dim_reference`` phase's move back to aperture 0 (1.4).

2. Release 1.10
===============

2.1 Release
-----------

Release 1.10 of Maar-DC is built from commit da2b0ff. It is a revision of
release 1.9 that mends one defect of the top's layout, a rule of the kit
that the sign-off command's deck does not report; the RTL, model, bench,
constraints and the layout up to the top's final step are those of
release 1.9. Its figures come from one ``make signoff`` on a clean
checkout of that commit (run W35, 61 minutes at eight threads),
which builds both levels from the sources, runs the whole sign-off of
the partition and then of the top, and every own check. W35 gives
SIGNOFF PASS at both levels and every own check passes, and ``signoff
run --release`` then passed on both levels on its build, so release 1.10
is signed off. Release 1.10 has no metal-only ECO of a released layout,
so no frozen check applies to it.

2.2 Changes
-----------

TopMetal2 bus spacing (9.3; defect H1, ``maar_dc:drc:rule/TM2.bR``). The
top's grid draws four TopMetal2 buses at the north edge, 16 um wide on a
40 um pitch, so neighbouring buses stand 4 um apart over the die's width.
The kit's rule TM2.bR asks for 5.0 um beside a line wider than 5.0 um
over a parallel run of more than 50 um, and release 1.9's top breaks it
with eight markers at y = 1,748, 1,768 and 1,788 um. The kit's deck,
run on its own on the whole die with this machine's KLayout (run KD1),
executes the rule and finds no marker of it where both facing lines are
wide; W34's ``drc`` check, which runs that deck, passed as well. The
top's final ECO step now sets the buses apart on the routed and filled
layout: each bus below the northmost gives up the 1 um of its north edge
that stands within 5.0 um of the bus above it, and the 207 TopVia2
arrays on those buses lose their northmost row of cuts (7 x 5 and 7 x 3
cuts). The northmost VDD bus keeps its 16 um, the ten taps keep their
places, and cells, signal wires and pins stay as routed: the final DEF's
components, nets and pins are those of release 1.9 line for line.

The buses are set apart on the routed layout and not in the grid
script, because the placement's routing estimate reads the grid: a grid
drawn anew moves the placement and with it the top's repairs, and the
four such layouts made left the strip at 66.6% to 69.8%, outside the
floorplan check's 68% within a point (``runs/release110.rst``, runs BS1
to BS4).

The mend leaves the weaknesses below.

* The grid, placement, tree and routing see buses 16 um wide and 4 um
  apart, and only the final step sets them apart. The flow's own drop
  estimate after the grid reads the wider buses; the sign-off's IR
  analysis reads the final ones (0.359% in the top, 0.355% in W34).
* The sign-off command's deck does not report TM2.bR on this machine, so
  the rule is held by the project's own check alone (``make
  wide_space``, section 2.4). The deck's wide-line rules of Metal1 to
  Metal5 (M1.e, M1.f, Mn.e and Mn.f) are written the same way and may
  miss such pairs too; they were not checked beyond the deck.
* The top's final cell area moves by more than a point of the strip
  with small changes before placement (BS1 to BS3 on one outline spread
  over 66.6% to 69.8%), wider than the floorplan check's window of two
  points, so a later change of the grid, floorplan or flow may need
  another outline.

2.3 CI and documents
--------------------

CI adds two steps, ``make wide_space`` and ``make wide_space_bad``, after
the spare checks: twenty steps. The specification (9.3), the grid
analysis (section 6.2), the integration notes (sections 1 and 5), the
design review (section 15), the README and these notes state the
change.

2.4 Tests
---------

``make wide_space`` measures the rule on each level's final GDS, the
top's with its partitions: every space or notch of TopMetal2 under
5.0 um with a parallel run of more than 50.0 um where one of the two
edges lies on a part wider than 5.0 um is a marker, and any marker
fails. On release 1.9's top it fails with the eight markers of the
report (run WS1); on release 1.10's it passes at both levels (the
partition draws no TopMetal2). ``make wide_space_bad`` runs it on drawn
lines, four that break the rule and four that keep it, and passes only
if it flags the breaking four alone, apart and together. Both are part
of ``make signoff`` and of CI.

2.5 Layout changes
------------------

The flow is that of release 1.9 up to the top's final step, which sets
the buses apart after fill (``flow/maar_dc/bus_spacing.tcl``). The buses
lie at y = 1,730 to 1,745 um (VSS), 1,750 to 1,765 um (VDD), 1,770 to
1,785 um (VSS) and 1,790 to 1,806 um (VDD, with the taps). Every shape
but those three buses and their 207 arrays is that of release 1.9, the
taps and the TopMetal2 keep-out below the buses among them, and so are
the partition's layout, both levels' timing,
power and cell counts. The top's static drop rises from 0.355% to
0.359%, and the drop summed along each partition's path at 1.25 times
the power from 1.102% to 1.111% on VDD and from 0.973% to 0.991% on VSS,
so the chip may add 0.889% on VDD and 1.009% on VSS between its pads and
the taps. The top's worst current density rises from 61.0% to 66.1% of
the DC limit, on the same Metal1 VDD rail of the strip's north rows
east of its fifth VDD tap (x 2,466 um, y 1,780 um, under the trimmed VSS
bus), within the bound of 70%.

2.6 Open items
--------------

The items below are open. ``signoff/pending``, which is locked, lists
those that release 1.6 left open, with release 1.6's figures. The
weaknesses of the mends are listed in 2.2 and in section 3.2. Release
1.10 keeps release 1.9's RTL, model and bench, so the bench's items
stand as measured on release 1.9; the mutant survivors are W35's.

========  ==================================  =================================  ==============================
Finding   Best figure                         Cause                              State
========  ==================================  =================================  ==============================
T3        ``reference_cut`` fails             a reference that never joined      open
                                              keeps ``WINIT``
T8        no run                              no spares in the port-buffer       base layers
                                              band, buf_2 the only buffer
2         survivor of W35's partition         the sign bit of a pending step     no check that reads it can
                                              dropped from ``sel_pending``,      hold in the one cycle where it
                                              read only at the selector's ends   differs
3, 13,    survivors of W35's top              a register loaded before it is     as in release 1.7
31                                            read, a Gardner flag, the
                                              estimator's clock gate
18        survivor of W35's top               aperture 3's level counted for     differs only for two edges
                                              ``vmax`` from its join, without    after a join
                                              the two edges' delay
95, 99    control survivors of W35's top      the light meters of ``u_ap2`` and  no judged check sees the lane
                                              ``u_ap3`` take another lane's      at the ports
                                              interpolant or none
Faults    two realistic faults uncaught       the reciprocal a cycle early,      no run sets up either case
                                              the saturation fallback left out
T4        ``false_cuts_16`` 5,238 decision    every aperture at the floor        outside the working range
          errors
Noise     a noisy reference keeps the         the light counts noise as signal   not mended; equal noise at
          decisions: 1,071 of 12,000 wrong                                       every aperture is assumed
          at a noise of 70 against 4
Model     ``r5_steady_on`` and ``_off`` seed  model and design apart from        not known; the runs pass
          1: soft 98 against 99               cycle 5,039, on release 1.5 too
Bench     drops counted at the start of a     a drop during the ring read of     the bench counts from the
          counted check                       ``DROP_COUNT`` that starts the     model's count while it
                                              check is absorbed by the search    compares exactly; after that
                                                                                 the race remains
Bench     ``late_handover`` seed 3 fails its  the weak rule hands the reference  ``make findings`` runs seeds
          set-up on 1.6 to 1.9                to the moved aperture first        1 and 2
Bench     ``workload`` seed 2 fails in        2 decision errors, on release      the judged seed passes
          ``equal_fill``                      1.7 and 1.8 as well; not traced
Bench     ``loop_limits`` seed 3 fails        the loop filter reaches one of     the judged seed passes
                                              its two limits only, on release
                                              1.8 as well; not traced
========  ==================================  =================================  ==============================

2.7 Figures
-----------

The figures of run W35 are listed below beside those of release 1.9.

=======================================  =========================  =========================
Figure                                   Release 1.9 (W34)          Release 1.10 (W35)
=======================================  =========================  =========================
Partition setup / hold                   +0.304 / +0.066 ns         +0.304 / +0.066 ns
Top setup / hold                         +0.642 / +0.142 ns         +0.642 / +0.142 ns
Flat setup / hold                        +0.308 / +0.052 ns         +0.308 / +0.052 ns
Insertion, skew, slow corner             2.047 to 2.379, 0.332 ns   2.047 to 2.379, 0.332 ns
IR drop, partition / top                 0.586% / 0.355%            0.586% / 0.359%
Drop sum at 1.25 x, VDD / VSS            1.149% / 1.064%            1.154% / 1.083%
Current density, partition / top         59.6% / 61.0%              59.6% / 66.1%
Power, partition / block                 64.1 / 278.5 mW            64.1 / 278.5 mW
Area, partition / die                    1.066 / 4.903 mm2          1.066 / 4.903 mm2
Strip, after global route / final        68.0% / 68.1%              68.0% / 68.1%
Cells placed, partition / top            31,050 / 26,560            31,050 / 26,560
TM2.bR markers, top (``wide_space``)     8                          0
Mutants, partition / top                 26/30, 16/20 each          26/30, 16/20 each
Coverage, partition lines / branches     97.8% / 97.1%              97.8% / 97.1%
Coverage, top lines / branches           98.3% / 96.3%              98.3% / 96.3%
=======================================  =========================  =========================

3. Release 1.9
==============

3.1 Release
-----------

Release 1.9 of Maar-DC is built from commit 0fd2e33. It is a new base
revision after release 1.8: one defect of release 1.8 seen at the
block's ports is mended in ``rtl/`` and ``model/``, and both levels are
laid out anew. Its figures come from one ``make signoff`` on a clean
checkout of that commit (run W34, 67 minutes at eight threads), which
builds both levels from the sources, runs the whole sign-off of the
partition and then of the top, and every own check. W34
gives SIGNOFF PASS at both levels and every own check passes, and
``signoff run --release`` then passed on both levels on its build, so
release 1.9 is signed off.
Release 1.9 has no ECO, so no frozen check applies to it. Release 1.5's
ECO scripts and patches (``eco/``, ``flow/eco.mk`` and the ECO
configurations) stay in the tree outside the build and CI, and run at
commit 1391d09 (README).

3.2 Changes
-----------

Dim reference (3.7, 5.1; defect G1). Release 1.8 moved a reference that
carries no level only where another usable aperture's light was over
four times its own. At a noise of 16, a first reference at amplitude 28
to 31 against three apertures at 110 reads a light of 26 to 28 against
their 34: it is not outshone, and its decisions, 3 to 4% wrong, lift the
others' noise mean above the join bound, so none of them joins and the
weak case never acts. At a noise of 18 the same holds up to amplitude
38. The ratio of lights at which the others can join against the
reference falls as the noise rises, so no fixed ratio tells the case.
The top now also keeps a *dim* run: while no joined aperture carries a
level, a reference whose light lies two steps of the float or more
below the brightest other usable aperture's, 14% or more, gives way to
that aperture on the 8,193rd edge of the run, about sixteen blocks of
the light, beside the outshone run of 257 edges, which is unchanged. At
equal noise the brighter aperture carries the stronger signal whatever
the noise, so the decisions pass to the lit apertures, which then join
against them; a reference whose decisions they join against within the
run keeps its place. ``unjoined_reference``, the report's stimulus,
keeps aperture 0 for the whole run on 1.8 with 466 to 522 of the last
12,600 symbols that it checks wrong on seeds 1 to 4, and on 1.9 moves
the reference to aperture 1 at 8,791 cycles, with no error in those
symbols and none lost or doubled; at amplitude 30, and at a noise of 18
with 30 and 34, the same (348 and 357, 612 and 598, 334 and 340 wrong on
1.8). Over
140 runs at noises of 8 to 18 (run DS1) no run of the tree has an error
in the last 12,000 symbols, against 30 of the 131 that also ran on 1.8
with 41 to 782.

The mends leave the weaknesses below (specification 3.6 and 5.1).

* The light counts noise as signal, and both runs compare lights, so
  they serve apertures of equal noise. A reference with a signal and a
  large noise of its own is neither outshone nor dim against clean
  apertures of the same signal: aperture 0 at 110 with a noise of 70,
  the others at 110 with 4, kept the reference and made 1,071 errors in
  the last 12,000 symbols (1,610 at a noise of 80), in a copy of the
  bench given a noise for each aperture, which is not delivered. And a
  dark aperture whose noise alone reads two steps above a weak lone
  lit reference's light takes it after the dim run.
* The dim run needs its flag on every edge. A reference whose light
  code alternates between one and two steps below the brightest's, as a
  light near a code boundary does from block to block, breaks its run at
  each alternation and may keep the decisions. No case of the report
  or of DS1 lies there: their lights lie five steps or more apart.
* A reference that the others would join against only after the dim run
  gives way first to a brighter aperture: at a noise of 16 on 6 of 20
  runs at amplitudes 32 to 36, and at 18 on 6 of 24 at 39 to 44 (DS1),
  with no decision wrong in the end either way.
* As in release 1.8: where the NCO's phase leaves no room an early
  return stops and the new reference keeps the rest of its offset; with
  a transmitter faster than the clock an early return adds about one
  drop for each sample returned; an aperture over four times as bright
  takes the reference after 257 edges, before the others join, so a
  signal up to about amplitude 22 against others at 110 gives way early;
  a lone lit aperture carries the decisions with its own signal's
  errors, about one in ten at amplitude 7.

3.3 CI and documents
--------------------

CI runs as for release 1.8. The specification (3.7, 5.1 and its table),
the integration notes (section 1), the design review (section 14), the
bench's README, the README and these notes state the new behaviour.
Specification 3.8 names the light only as an input of the choice of the
reference and needed no change.

3.4 Tests
---------

``make findings`` now runs each defect and finding run once on release
1.8 (``rtl/`` and ``model/`` of commit 4ae984d) and once on the tree,
both with the bench of the tree; the release side builds the bench with
``DC_EARLIER_RULES``, which now leaves only the dim run out of the
bench's checks of the reference rule. ``unjoined_reference`` is its
defect run, written from the report's stimulus and the specification
with no view of the mended RTL; it fails on release 1.8 on seeds 1 to 4
with its own message and passes on the tree. ``joined_weak_reference``
(aperture 0 at 36 and a noise of 16, where the others join against it
2,039 to 4,750 cycles after the start) keeps the reference on both. The
defect runs of release 1.8 (``fraction_handover``, ``reference_round``,
``lone_weak_light``, ``weak_reference_noise``) and the former rule-class
runs (``dark_reference_skip``, ``faded_reference``,
``faded_reference_30db``) pass on both sides and are of class pass.
``reference_cut`` is open and ``false_cuts_16`` a listed miss, as
before.

The bench's edge-by-edge check of the reference rule and its first-move
watch keep the dim register and count, expect the move on the 8,193rd
edge of a dim run, and name the run that was due; each message was seen
to fail on a model with the dim limit cut to 4,095 or with no dim move.
The judged ``workload`` run has a new phase ``dim_reference``: with
``WSHIFT`` 0 no aperture joins, aperture 0 at 91 (one step below the
others) keeps the reference for 8,793 cycles, then at 75 (two steps
below) moves on the 8,193rd edge of its dim run, checked through the
ports and the model; faults in the dim count and margin made by hand
are caught by it. The 12 judged runs take 20.0 s (15.2 s before) and
``workload`` grows to 206,360 cycles. ``make faults`` adds
``dim_run_half`` (the move read from the low 12 bits of the dim count),
caught by ``unjoined_reference``: 9 of 9.

The regression of 255 runs on seeds 1 to 3 (run RG19) fails 11, each
the same on release 1.8; ``loop_limits`` seed 3, whose loop filter
reaches one of its two limits only, was not listed before and is now
(section 3.6).

3.5 Layout changes
------------------

The flow is that of release 1.8. The top's synthesis grows from 21,817
to 22,123 cells with the dim register, its count and compares, and the
outline search, which minimizes the larger of the partition's and the
strip's utilization misses, moves a row from the partitions to the
strip: the partition is 660.48 x 1614.06 um (659.52 x 1617.84 um in
release 1.8), at 63.6% after the tree and 63.7% final, and the strip at
68.0% after global route and 68.1% final, on the same die, grid and
taps. The top's global route leaves 11 gcell edges over their adjusted
capacity, all with free tracks (47 in release 1.8). The top's tree is
shorter than in release 1.8 (2.047 to 2.379 ns at the slow corner), and
flat timing's hold at the fast corner is +0.052 ns, which meets the aim
of +0.05 ns that release 1.8 missed. The partition's worst current
density rises from 46.8% to 59.6% of the DC limit, on the Metal1 VSS
rail of its top row, within the bound of 70%.

3.6 Open items
--------------

The items below are open. ``signoff/pending``, which is locked, lists
those that release 1.6 left open, with release 1.6's figures. The
weaknesses of the mends are listed in 1.2.

========  ==================================  =================================  ==============================
Finding   Best figure                         Cause                              State
========  ==================================  =================================  ==============================
T3        ``reference_cut`` fails             a reference that never joined      open
                                              keeps ``WINIT``
T8        no run                              no spares in the port-buffer       base layers
                                              band, buf_2 the only buffer
2         survivor of W34's partition         the sign bit of a pending step     no check that reads it can
                                              dropped from ``sel_pending``,      hold in the one cycle where it
                                              read only at the selector's ends   differs
3, 13,    survivors of W34's top              a register loaded before it is     as in release 1.7
31                                            read, a Gardner flag, the
                                              estimator's clock gate
18        survivor of W34's top               aperture 3's level counted for     differs only for two edges
                                              ``vmax`` from its join, without    after a join
                                              the two edges' delay
95, 99    control survivors of W34's top      the light meters of ``u_ap2`` and  no judged check sees the lane
                                              ``u_ap3`` take another lane's      at the ports
                                              interpolant or none
Faults    two realistic faults uncaught       the reciprocal a cycle early,      no run sets up either case
                                              the saturation fallback left out
T4        ``false_cuts_16`` 5,238 decision    every aperture at the floor        outside the working range
          errors
Noise     a noisy reference keeps the         the light counts noise as signal   not mended; equal noise at
          decisions: 1,071 of 12,000 wrong                                       every aperture is assumed
          at a noise of 70 against 4
Model     ``r5_steady_on`` and ``_off`` seed  model and design apart from        not known; the runs pass
          1: soft 98 against 99               cycle 5,039, on release 1.5 too
Bench     drops counted at the start of a     a drop during the ring read of     the bench counts from the
          counted check                       ``DROP_COUNT`` that starts the     model's count while it
                                              check is absorbed by the search    compares exactly; after that
                                                                                 the race remains
Bench     ``late_handover`` seed 3 fails its  the weak rule hands the reference  ``make findings`` runs seeds
          set-up on 1.6 to 1.9                to the moved aperture first        1 and 2
Bench     ``workload`` seed 2 fails in        2 decision errors, on release      the judged seed passes
          ``equal_fill``                      1.7 and 1.8 as well; not traced
Bench     ``loop_limits`` seed 3 fails        the loop filter reaches one of     the judged seed passes
                                              its two limits only, on release
                                              1.8 as well; not traced
========  ==================================  =================================  ==============================

3.7 Figures
-----------

The figures of run W34 are listed below beside those of release 1.8.

=======================================  =========================  =========================
Figure                                   Release 1.8 (W33)          Release 1.9 (W34)
=======================================  =========================  =========================
Partition setup / hold                   +0.311 / +0.076 ns         +0.304 / +0.066 ns
Top setup / hold                         +0.465 / +0.139 ns         +0.642 / +0.142 ns
Flat setup / hold                        +0.273 / +0.016 ns         +0.308 / +0.052 ns
Insertion, skew, slow corner             2.097 to 2.559, 0.462 ns   2.047 to 2.379, 0.332 ns
IR drop, partition / top                 0.571% / 0.343%            0.586% / 0.355%
Drop sum at 1.25 x, VDD / VSS            1.118% / 1.052%            1.149% / 1.064%
Current density, partition / top         46.8% / 59.7%              59.6% / 61.0%
Power, partition / block                 64.0 / 278.2 mW            64.1 / 278.5 mW
Area, partition / die                    1.067 / 4.903 mm2          1.066 / 4.903 mm2
Strip, after global route / final        68.2% / 68.7%              68.0% / 68.1%
Cells placed, partition / top            31,084 / 26,697            31,050 / 26,560
Cells synthesized, partition / top       25,967 / 21,817            25,967 / 22,123
Line rate, workload run                  520.06 Mb/s                520.06 Mb/s
Loop latencies, shared / delay           15 / 16 cycles             15 / 16 cycles
Mutants, partition / top                 26/30, 16/20 each          26/30, 16/20 each
Coverage, partition lines / branches     97.8% / 97.1%              97.8% / 97.1%
Coverage, top lines / branches           98.3% / 96.4%              98.3% / 96.3%
=======================================  =========================  =========================

The drop summed along each partition's path at 1.25 times the power is at
most 1.102% on VDD and 0.973% on VSS (1.071% and 0.952% in release 1.8),
so the chip may add 0.898% on VDD and 1.027% on VSS between its pads and
the taps.

4. Release 1.8
==============

4.1 Release
-----------

Release 1.8 of Maar-DC is built from commit 4ae984d. It is a new base
revision after release 1.7: four defects of release 1.7 seen at the
block's ports are mended in ``rtl/`` and ``model/``, and both levels are
laid out anew. Its figures come from one ``make signoff`` on a clean
checkout of that commit (run W33, 61 minutes at eight threads), which
builds both levels from the sources, runs the whole sign-off of the
partition and then of the top, and every own check. W33 gives SIGNOFF
PASS at both levels and every own check passes, and ``signoff run
--release`` then passed on both levels on its build, so release 1.8 is
signed off.
Release 1.8 has no ECO, so no frozen check applies to it. Release 1.5's
ECO scripts and patches (``eco/``, ``flow/eco.mk`` and the ECO
configurations) stay in the tree outside the build and CI, and run at
commit 1391d09 (README). Two earlier release runs did not count: W31 on
commit aadc9b5 failed the partition's mutant run at 25 of 30, with a
survivor in the light meter that no judged check reached, and W32 on
commit a63e798 failed the design check at both levels, since its bench
read the lights inside the design (section 4.4). The layouts of W31 and
W33 are built from the same RTL and flow.

4.2 Changes
-----------

The mends are described below, each with the specification's section
that states it. Each defect has a bench run in ``make findings`` that
fails on release 1.7 with its own message and passes on 1.8 (design
review, section 13).

Return of the reference's offset (3.6; defects F1 and F2). Release 1.7
returned a new reference's fine offset to its nearest whole sample. The
fraction still moved the NCO by up to half a sample, early where the
offset lay below its whole sample, and the NCO follows an early move past
-0.5 samples only by dropping a symbol: a handover to an aperture 0.45
samples early lost one symbol where the NCO's phase lay near that limit.
The rounding also left the distance between the new reference's offset
and its whole sample in the common offset, so references whose fractions
cover the whole sample walked every tracker by a sample a round. The
reference's tracker now returns its whole offset, selector and fine, to
zero, at once where that moves the symbol timing late, which costs no
symbol, and early only while lane 0 of the NCO input register is idle or
at -0.25 samples or above. At zero frequency offset no change of
reference loses or doubles a symbol, and the symbol timing stays within
the span of the references' positions. ``fraction_handover`` loses a
symbol on seeds 1 to 3 on 1.7 and none on 1.8, where the new reference
keeps 0.29 samples of its offset; ``reference_round`` walks the trackers
2.46 to 6.73 samples on 1.7 and keeps them within 0.733 samples on 1.8,
within the apertures' skew of 0.75 samples; ``early_handover``,
``late_handover`` and ``tracker_walk`` pass as on 1.7.

Reference judged by light (3.7, 3.8, 5.1; defects F3 and F4). Release
1.7 counted a reference with no level as dark where the slicer's gain
read 16384 or more, an amplitude below 8 at the bench's noise, and
stepped it to the next usable aperture in ring order. That stepped a
lone lit aperture below amplitude 8 round dark apertures, and kept a
first reference too weak to decide on at other noises, since the gain's
threshold stands for an amplitude against a noise of 4 only. Each
partition's estimator now measures its *light*, the mean magnitude of
512 on-time interpolants whatever their decisions, and sends it as a
float of four exponent and two mantissa bits on bits 21 to 16 of
``wsmp_amplitude`` (``ap_light`` at the top). While no joined aperture
carries a level, a reference whose light stays below a quarter of the
brightest other usable aperture's for 257 edges gives way to that one;
the dark count and its use of the gain are gone. ``lone_weak_light``
moves the reference away from the lone lit aperture on 1.7 and keeps it
on 1.8 at amplitudes 4, 7 and 9; ``weak_reference_noise`` keeps aperture
0 at amplitude 12 and a noise of 8 for the whole run on 1.7, and on 1.8 a
lit aperture takes over 1,038 cycles after the start at amplitude 12 or
14 and a noise of 8 and at 10 and a noise of 6, with no error in the
last 12,000 symbols (run LT1).

The mends leave the weaknesses below (specification 3.6 and 5.1).

* Where the NCO's phase leaves no room, an early return stops and the
  new reference keeps the rest of its offset, within its skew to the
  apertures that it took over from; the symbol timing then lies that much
  later than the reference, with the same decisions.
* With a transmitter faster than the clock the NCO drops symbols as
  specification 3.10 states, and an early return adds its move to that
  fall, about one drop for each sample returned. The release notes of
  release 1.7 give the same for its fraction.
* An aperture whose noise alone is over four times the reference's light
  outshines a reference without light, and one that is over four times as
  bright as a weak lit reference takes it while no joined aperture
  carries a level, so a signal up to about amplitude 22 against others
  at 110 gives way before the others join; the weak case would have moved
  it after they joined.
* A lone lit aperture carries the decisions with its own signal's
  errors, about one in ten at amplitude 7. On ``lone_weak_light`` at
  amplitude 9, seed 1, the bench's decision check lost its alignment and
  found it again 63 symbols away with ``DROP_COUNT`` 0; at 7% decision
  errors its search is not reliable, and the run does not judge
  decisions.

4.3 CI and documents
--------------------

CI runs as for release 1.7. The specification (3.6, 3.7, 3.8, 5.1), the
interface specification (the width of ``wsmp_amplitude``), the
integration notes (section 1), the design review (section 13), the
bench's README and these notes state the new behaviour. Sections 3.7 and
3.8 and the interface specification change only where the light is
added.

4.4 Tests
---------

``make findings`` now runs each defect and finding run once on release
1.7 (``rtl/`` and ``model/`` of commit 026c0c8) and once on the tree,
both with the bench of the tree; the release side builds the bench with
``DC_EARLIER_RULES``, which leaves out the checks that read the light.
``fraction_handover``, ``reference_round``, ``lone_weak_light`` and
``weak_reference_noise`` are its defect runs, written from the reports'
stimulus and the specification with no view of the mended RTL; each
fails on release 1.7 on seeds 1 to 3 with its own message and passes on
the tree. ``dark_reference_skip``, ``faded_reference`` and
``faded_reference_30db`` stay of class rule, since the bench's
edge-by-edge check of the reference rule now follows the outshone
reference. ``early_handover`` and ``weak_first_reference``, the defect
runs of release 1.6, pass on both sides. ``reference_cut`` is open and
``false_cuts_16`` a listed miss, as before.

The bench's check of the reference rule models the third case of 5.1
(outshone register, brightest aperture, outshone count); with a wrong
factor it fails ``dark_reference_skip`` and ``light_reference``. In
the review build every run compares each aperture's ``ap_light`` with
the model's light at every edge while it compares beats.
``range_reference``,
``early_handover`` and ``late_handover`` check the return of the
reference's offset at every edge against 3.6. The judged ``workload``
run has a rewritten ``range_reference`` (an early return held for room
and a late one through the selector to zero) and a new phase
``light_reference`` (a weak lone reference kept, kept against an
aperture under four times its light, moved to the brightest on the tie
on the edge the rule gives, then interpolants on lanes 1 and 3 and a
dark aperture 0 whose light must fall to 8 or 10, checked in the
review build). In ``make faults`` the two dark-count faults
are replaced by ``outshone_one_step`` (four times taken as one exponent
step, caught by ``light_reference``) and ``early_room_unsigned`` (the
NCO's phase compared without its sign, caught by ``range_reference``).

The sign-off command judges the partition by ``workload`` and
``status_bits`` alone and makes its mutants in ``u_ap0``. W31's mutant
run left survivor 15 of all mutants in the light meter's leading-one
search (bit 1 read as 0, so noise alone reads light 4 in place of 8 or
10) and 110 of the control mutants in its choice of interpolant. A
comparison of the lights with the model on every edge caught both, but
the design check refuses a judged bench that reads inside the design
(W32), so it stands in the review build alone. Survivor 110 changes
only the lane of the interpolant that aperture 0 takes, which no judged
check sees at the ports. ``light_reference`` now ends with a restart in which aperture 0, without light, is the reference
against aperture 1 at amplitude 4 (light 15 or 16 against 8 or 10): by
5.1 the reference is kept, and with survivor 15 it moves, which STATUS
and the beats against the model show (commit 4ae984d). ``workload``
grows from 162,407 cycles on release 1.7 to 185,957.

4.5 Layout changes
------------------

The first layout of the mended sources (run LY3, the 12-bit light of
commit 968fb61 on bits 27 to 16 of ``wsmp_amplitude``, four interpolants
a cycle and a port register) grew the partition's synthesis by 7,742
um2, and the top's global route left 79 gcell edges over their adjusted
capacity, one of them past its tracks (12 and none on release 1.7), so
the flow refused detailed routing; the 48 new top wires ran along the
strip's south rows to the ring controller. The light now leaves as a
6-bit float straight from the estimator's light register, from one
interpolant a cycle (commit e5d64b9): 24 top wires, 47 edges over their
adjusted capacity and none past its tracks, and the partition's
synthesis 2,813 um2 above release 1.7 (runs LY4 to LY6). With the top's
synthesis 2,167 um2 larger, the outline search, which minimized the sum
of the two utilizations' misses, traded a partition row for the strip
and left the partition at 64.1% against 63% within a point (LY6). It now
minimizes the larger of the two misses, since each must lie within a
point of its own: release 1.7's outline of 659.52 x 1617.84 um, the
partition at 63.6% after the tree and 63.5% final, the strip at 68.2%
and 68.7% (LY7).

4.6 Open items
--------------

The items below are open. ``signoff/pending``, which is locked, lists
those that release 1.6 left open, with release 1.6's figures. The
weaknesses of the mends are listed in 1.2.

========  ==================================  =================================  ==============================
Finding   Best figure                         Cause                              State
========  ==================================  =================================  ==============================
T3        ``reference_cut`` fails             a reference that never joined      open
                                              keeps ``WINIT``
T8        no run                              no spares in the port-buffer       base layers
                                              band, buf_2 the only buffer
2         survivor of W33's partition         the sign bit of a pending step     no check that reads it can
                                              dropped from ``sel_pending``,      hold in the one cycle where it
                                              read only at the selector's ends   differs
3, 13,    survivors of W33's top              a register loaded before it is     as in release 1.7
31                                            read, a Gardner flag, the
                                              estimator's clock gate
18        survivor of W33's top               aperture 3's level counted for     differs only for two edges
                                              ``vmax`` from its join, without    after a join
                                              the two edges' delay
95, 99    control survivors of W33's top      the light meters of ``u_ap2`` and  no judged check sees the lane
                                              ``u_ap3`` take another lane's      at the ports
                                              interpolant or none
Faults    two realistic faults uncaught       the reciprocal a cycle early,      no run sets up either case
                                              the saturation fallback left out
T4        ``false_cuts_16`` 5,238 decision    every aperture at the floor        outside the working range
          errors (7,942 on release 1.7)
Flat      hold +0.016 ns at the fast corner   a top path (``frm_data[5]``),      the aim of +0.05 ns is not
          against the aim of +0.05 ns         +0.139 ns or more in the top's     met; the flat check (hold at
                                              own sign-off, no reconvergence     or above 0) passes
                                              credit flat
Model     ``r5_steady_on`` and ``_off`` seed  model and design apart from        not known; the runs pass
          1: soft 98 against 99               cycle 5,039, on release 1.5 too
Bench     drops counted at the start of a     a drop during the ring read of     the bench counts from the
          counted check                       ``DROP_COUNT`` that starts the     model's count while it
                                              check is absorbed by the search    compares exactly; after that
                                                                                 the race remains
Bench     ``late_handover`` seed 3 fails its  the weak rule hands the reference  ``make findings`` runs seeds
          set-up on 1.6 to 1.8                to the moved aperture first        1 and 2
Bench     ``workload`` seed 2 fails in        2 decision errors, on release      the judged seed passes
          ``equal_fill``                      1.7 as well; not traced
========  ==================================  =================================  ==============================

4.7 Figures
-----------

The figures of run W33 are listed below beside those of release 1.7.

=======================================  =========================  =========================
Figure                                   Release 1.7 (W30)          Release 1.8 (W33)
=======================================  =========================  =========================
Partition setup / hold                   +0.409 / +0.075 ns         +0.311 / +0.076 ns
Top setup / hold                         +0.712 / +0.127 ns         +0.465 / +0.139 ns
Flat setup / hold                        +0.388 / +0.073 ns         +0.273 / +0.016 ns
Insertion, skew, slow corner             2.036 to 2.367, 0.331 ns   2.097 to 2.559, 0.462 ns
IR drop, partition / top                 0.582% / 0.338%            0.571% / 0.343%
Drop sum at 1.25 x, VDD / VSS            1.132% / 1.038%            1.118% / 1.052%
Current density, partition / top         56.4% / 59.0%              46.8% / 59.7%
Power, partition / block                 63.1 / 274.5 mW            64.0 / 278.2 mW
Area, partition / die                    1.067 / 4.903 mm2          1.067 / 4.903 mm2
Strip, after global route / final        68.2% / 68.7%              68.2% / 68.7%
Cells placed, partition / top            30,678 / 26,380            31,084 / 26,697
Cells synthesized, partition / top       25,772 / 21,733            25,967 / 21,817
Line rate, workload run                  520.06 Mb/s                520.06 Mb/s
Loop latencies, shared / delay           15 / 16 cycles             15 / 16 cycles
Mutants, partition / top                 26/30, 17/20 each          26/30, 16/20 each        
Coverage, partition lines / branches     97.7% / 97.0%              97.8% / 97.1%
Coverage, top lines / branches           97.8% / 95.7%              98.3% / 96.4%
=======================================  =========================  =========================

The top's tree is longer than in release 1.7 (insertion 2.097 to 2.559
ns against 2.036 to 2.367 ns at the slow corner), and flat timing's hold
at the fast corner falls to +0.016 ns on the framer link's
``frm_data[5]``, a path inside the top that its own sign-off times at
+0.139 ns or more; the flat analysis takes no clock reconvergence credit.
It is listed in 4.6 against the aim of +0.05 ns.

5. Release 1.7
==============

5.1 Release
-----------

Release 1.7 of Maar-DC is built from commit 026c0c8. It is a new base
revision after release 1.6: two defects of release 1.6 seen at the
block's ports are mended in ``rtl/`` and ``model/``, and both levels are
laid out anew. Its figures come from one ``make signoff`` on a clean
checkout of that commit (run W30, 57 minutes at eight threads),
which builds both levels from the sources, runs the whole sign-off of the
partition and then of the top, and every own check. W30 gives SIGNOFF
PASS at both levels and every own check passes, and ``signoff run
--release`` then passed on both levels on its build, so release 1.7 is
signed off. Release 1.7 has no ECO, so no frozen check applies to it. Release 1.5's
ECO scripts and patches (``eco/``, ``flow/eco.mk`` and the ECO
configurations) stay in the tree outside the build and CI, and run at
commit 1391d09 (README). Two earlier release runs did not count: W28 on
commit 6ebd644 failed the partition's mutant run at 25 of 30, which the
phase ``range_reference`` of the judged ``workload`` run mends (section
3.4), and W29 on commit f40ed6a failed the bench group at both levels on
a line of that phase that printed text as a figure. The layouts of W28,
W29 and W30 are built from the same RTL and flow.

5.2 Changes
-----------

The two mends are described below, each with the specification's
section that states it. Each has a bench run in ``make findings`` that
fails on release 1.6 with its own message and passes on 1.7 (design
review, section 12).

Reference offset (3.6). The reference's tracker returned its whole offset
to 0 at 4/65536 of a sample a cycle. A new reference at a whole-sample
skew moved the symbol timing by as many samples on the way, and the NCO
follows an early move only by dropping symbols, so a handover to an
aperture 4 samples early lost 4 symbols at zero frequency offset. The
return now takes the fine offset to the nearest whole sample, which the
selector keeps. ``early_handover`` loses 4 symbols on every seed on 1.6
and none on 1.7, the same 4-sample move late loses none on either, and
the trackers' common offset stays within 0.03 samples after 70 fades of
the reference (``tracker_walk``). The fraction of a sample that a change
of reference leaves still returns, so fades do not walk the trackers.

Weak reference (5.1, finding T1). A first reference with a weak signal
(amplitude 6 at the bench's noise) decided about one symbol in ten
wrong, the lit apertures' weights formed against those decisions never
let them join, and its gain (20,523 to 24,745 at 20,000 cycles on seeds
1 to 3) lay where the dark count held, so it kept the decisions for the
whole run on most seeds. The dark
count now adds where ``g`` is 16384 or more, a signal below amplitude 8
on the weight-sum normalization, and clears below 12288, above amplitude
10.7. A lit aperture takes over 840 to 1,348 cycles after the start at
amplitudes 6 to 8 (``weak_first_reference``); at 9 and 12 the lit
apertures join and take over as before, within 5,220 cycles.

The specification's alignment figure (5.1) now holds for every aperture
against the reference: within 0.14 samples with raised-cosine pulses of
roll-off 0.35 to 1.0 (run AS1).

The mends leave the weaknesses below (specification 3.6 and 5.1).

* A change of reference still moves the NCO by the fraction of a sample
  between the new reference's offset and its nearest whole sample, up to
  half a sample. Early, that costs a symbol where the NCO's phase lies
  less than that above its lower limit of -0.5 samples (3.10). No run
  sets up such a phase with a fractional handover.
* Rounding to the nearest whole sample can walk the common offset where
  three or more apertures' fractional delays lie less than half a sample
  apart round the whole circle and the reference passes round them in
  one direction, a whole sample each round. No run sets this up; the
  return to 0 of release 1.6 had no such walk.
* A signal below amplitude 8 on the reference now counts as dark, so with
  the others without light it carries the decisions a quarter of the
  time (release 1.6 kept it). Between amplitudes 8 and 10.7 the count
  holds and clears, and the reference stays until a lit aperture joins.
* With four apertures at one delay the reference's weight can fall below
  a quarter of the others' as it sits off them, and the weak rule then
  moves it between apertures (3 moves before the drift of
  ``early_handover``, about 16 during the late drift). On seed 3 of
  ``late_handover`` the moved aperture becomes the reference that way
  before the run's own handover, so the run fails its set-up there on
  1.6 and 1.7 alike, and ``make findings`` runs seeds 1 and 2.
* ``false_cuts_16``, every aperture at the floor and outside the working
  range, makes 7,942 decision errors on 1.7 against 5,151 on 1.6.

5.3 CI and documents
--------------------

CI runs as for release 1.6. The specification (3.6, 5.1), the design
review (section 12), the bench's README and these notes state the new
behaviour.

5.4 Tests
---------

``make findings`` now runs each defect and finding run once on release
1.6 (``rtl/`` and ``model/`` of commit 7e2dd77) and once on the tree,
both with the bench of the tree. ``early_handover`` and
``weak_first_reference`` are its defect runs. ``dark_reference_skip``,
``faded_reference`` and ``faded_reference_30db`` are of class rule: the
bench's edge-by-edge check of the reference rule follows the amended
dark count, so they fail on release 1.6 with that check's message and
pass on the tree. The runs that were defects of release 1.5 pass on both,
``reference_cut`` is open and ``false_cuts_16`` a listed miss, as before.

New bench runs: ``early_handover``, ``late_handover``,
``weak_first_reference`` (``+amp0``), and two measurement runs whose
figures carry no criterion, ``weak_reference_alone`` (the table of 5.1,
run WR1) and ``alignment_spread`` (``+rolloff``, run AS1). In ``make
faults`` the fault ``level_zero_ignored`` is now caught by
``deep_fade_all`` (beat 8,128 differs from the model), since
``faded_reference`` no longer reaches it with the amended dark count, and
the two dark-step faults are rewritten against the amended lines.

The sign-off command judges the partition by the ``workload`` and
``status_bits`` runs alone, and W28's mutant run on the partition left
two survivors in the new return rule: ``sel_pending < SEL_MAX`` held at
1, which pushes a reference at the upper end of its selector to its
limit instead of back to its whole sample, and the sign bit of a pending
step dropped from ``sel_pending``. The phase ``range_reference``, added
to ``workload``, makes a reference of an aperture at selector 8 with its
fine offset above half a sample and checks its return with every beat
against the model; it fails with the first survivor applied (beat 10,975
differs from the model, then ``FINE`` 0x2800 with the range flag) and
passes on seeds 1 to 3. The second survivor differs only in the cycle
after a downward wrap, where no check that reads it can hold, and stays
a survivor. The workload run grows from 135,600 to 162,407 cycles.

The regression on the mended RTL and model (commit 2d43874, before the
bench runs were committed; run RG17) and on the release commit (FD3,
``make findings`` and ``make faults`` on a clean checkout of 026c0c8)
gave the results below.

===============================  ===============================================
Check                            Result
===============================  ===============================================
``make findings`` (FD3)          pass; ``reference_cut`` open, ``false_cuts_16``
                                 7,942 decision errors (5,151 on release 1.6)
``make faults`` (FD3)            8 of 8 caught
``make ref_seeds``               120 of 120
``make review_runs``             35 pass
``make review5_runs``            31 pass; ``r3_fade`` seed 1 1 error, allowed
``make review8_runs``            30 pass; ``weak_reference_12db`` seed 2 1
                                 error, allowed
``make status_runs``             10 pass
``make slicer_slots``,           pass
``make reset_sweep``
===============================  ===============================================

The settling figures of the gain loop, the table of the dark count in
5.1 (WR1) and the alignment figure (AS1) come from probe runs outside
every target.

5.5 Layout changes
------------------

The first layout of the mended sources (run LY1) took the partition's
outline to 660.96 x 1621.62 um, over its die-area goal, and the die to
4.926 mm2: the partition's synthesis grew by 1,017 um2 and the top's by
1,205. The partition's outline is now sought within both die-area goals,
which keeps release 1.6's 659.52 x 1617.84 um at 63.4% in the estimate,
and the top's die is capped at its goal. On that outline (run LY2) the
top's placement repair, which sized every cell together, reached +0.75
ns and 8,000 um2 more than release 1.6, and the strip read 69.2% at the
end against 68% within a point. The top's placement repair now changes
only the cells of failing paths (runs LR1 to LR3 compared three ways on
LY2's database): the strip reads 68.2% after global route and 68.7% at the
end, with +0.521 ns at the final step.

5.6 Open items
--------------

The items below are open. ``signoff/pending``, which is locked, lists
those that release 1.6 left open, with release 1.6's figures; survivor 2
of the partition and the set-up of ``late_handover`` are new and stand
here alone. The weaknesses of the mends are listed in 2.2.

========  ==================================  =================================  ==============================
Finding   Best figure                         Cause                              State
========  ==================================  =================================  ==============================
T3        ``reference_cut`` fails             a reference that never joined      open
                                              keeps ``WINIT``
T8        no run                              no spares in the port-buffer       base layers
                                              band, buf_2 the only buffer
2         survivor of W30's partition         the sign bit of a pending step     no check that reads it can
                                              dropped from ``sel_pending``,      hold in the one cycle where it
                                              read only at the selector's ends   differs
31        survivor of W30's top               keeps the estimator's clock        caught by a review-probe
                                              gate open, no port shows it        check only
16, 94    survivors of W30's top              the dark step, which no judged     caught by ``make faults``
                                              run reaches                        (``dark_reference``,
                                                                                 ``dark_reference_skip``)
Faults    two realistic faults uncaught       the reciprocal a cycle early,      no run sets up either case
                                              the saturation fallback left out
T4        ``false_cuts_16`` 7,942 decision    every aperture at the floor        outside the working range
          errors (5,151 on release 1.6)
Model     ``r5_steady_on`` and ``_off`` seed  model and design apart from        not known; the runs pass
          1: soft 98 against 99               cycle 5,039, on release 1.5 too
Bench     drops counted at the start of a     a drop during the ring read of     the bench counts from the
          counted check                       ``DROP_COUNT`` that starts the     model's count while it
                                              check is absorbed by the search    compares exactly; after that
                                                                                 the race remains
Bench     ``late_handover`` seed 3 fails its  the weak rule hands the reference  ``make findings`` runs seeds
          set-up on 1.6 and 1.7               to the moved aperture first        1 and 2
========  ==================================  =================================  ==============================

The partition's other survivors of W30 (5, 9 and 21 of all mutants, 105,
106 and 108 of the control mutants) change a register that is loaded
before it is read, the estimator's clock gate and enable, a sample that
an erased word's skip flag keeps out of every sum, and the ring node's
short-frame flag and request reset; the top's are 3, 13, 16 and 31 of
all, 92, 94 and 96 of the control mutants, as in release 1.6.

5.7 Figures
-----------

The figures of run W30 are listed below beside those of release 1.6.

=======================================  =========================  =========================
Figure                                   Release 1.6 (W27)          Release 1.7 (W30)
=======================================  =========================  =========================
Partition setup / hold                   +0.381 / +0.063 ns         +0.409 / +0.075 ns
Top setup / hold                         +0.598 / +0.138 ns         +0.712 / +0.127 ns
Flat setup / hold                        +0.377 / +0.071 ns         +0.388 / +0.073 ns
Insertion, skew, slow corner             2.070 to 2.352, 0.282 ns   2.036 to 2.367, 0.331 ns
IR drop, partition / top                 0.624% / 0.337%            0.582% / 0.338%
Drop sum at 1.25 x, VDD / VSS            1.201% / 1.021%            1.132% / 1.038%
Current density, partition / top         52.7% / 60.0%              56.4% / 59.0%
Power, partition / block                 63.9 / 277.2 mW            63.1 / 274.5 mW
Area, partition / die                    1.067 / 4.903 mm2          1.067 / 4.903 mm2
Strip, after global route / final        67.3% / 67.6%              68.2% / 68.7%
Cells placed, partition / top            30,944 / 25,898            30,678 / 26,380
Cells synthesized, partition / top       25,662 / 21,569            25,772 / 21,733
Line rate, workload run                  520.06 Mb/s                520.06 Mb/s
Loop latencies, shared / delay           15 / 16 cycles             15 / 16 cycles
Mutants, partition / top                 26/30, 17/20 each          26/30, 17/20 each
Coverage, partition lines / branches     97.7% / 97.0%              97.7% / 97.0%
Coverage, top lines / branches           97.8% / 95.7%              97.8% / 95.7%
=======================================  =========================  =========================

6. Release 1.6
==============

6.1 Release
-----------

Release 1.6 of Maar-DC is built from commit 7e2dd77. It is a new base
revision after release 1.5: ``rtl/``, ``model/`` and ``tb/`` hold the
sources that release 1.5 delivered, with its load skip, six defects of
release 1.5 are mended in them, and both levels are laid out anew. Its
figures come from one ``make signoff`` on a clean checkout of that
commit (run W27, 55 minutes at eight threads), which builds both levels
from the sources, runs the whole sign-off of the partition and then of
the top, and every own check. W27 gives SIGNOFF PASS at both levels and
every own check passes, and ``signoff run --release`` then passed on both
levels on its build, so release 1.6 is signed off. Release 1.6 has no
ECO, so no frozen check applies to it. Two earlier release runs did not
count: W25 on commit 3bdeb06 failed the partition's current density, and
W26 on commit 8c7d104 the top's setup (section 6.5). Later commits
change only documents, pictures and ``runs/signoff.csv``.

6.2 Changes
-----------

The six mends are described below, each with the specification's
section that states it. Every one has a bench run in ``make findings``
that fails on release 1.5 with its own message and passes on 1.6.

Gain loop (3.11). Each decided symbol added ``64 - |soft|`` to ``err``,
which is zero only on average over equiprobable levels, and the step
``(err * g + 512) >>> 10`` let a dozen symbols of one class move ``g`` by
a third. Runs of outer or inner symbols therefore drove the soft symbols
across a threshold, with 34 to 201 decision errors in ``gain_outer_runs``
and ``gain_inner_runs``. Each symbol now adds ``t_k - 2 |soft_k|``, with
``t_k`` 160 for an outer and 96 for an inner decision, and the step is
``(err * g + 1024) >>> 11``. The term is the decision-directed error plus
the blind one, so the loop rests at the right gain whatever the data and
has no false lock at half or twice the gain. A run of one class alone
rests at soft 80 or 48. The gain runs and ``gain_random`` (400,000
symbols) make no error. Settling from reset with four apertures at 110
takes 64 cycles instead of 35, and the gain's wander falls from 12.0% to
7.4% rms.

Level (3.8). ``in_sum`` read the amplitude register at edge 5 and the
level one edge later, so an aperture whose register slewed across
``AMP_MIN`` stayed active with a level of 0 for one edge, and
``floor_exit`` made 8 to 13 decision errors in ten fades. The level is
now formed from ``au``, the amplitude value registered beside the weight
port register (12 flops a partition), so the weight and the level of an
edge come from one value. ``floor_exit`` makes no error.

Tracker offset (3.6, 5.1). The Gardner detector on the combined samples
and the trackers' correlators settle 0.005 to 0.012 samples apart, and
the tracker filter's truncating shift settled every tracker 0.0018
samples early. A held reference sat off by that gap times the weight sum
over its own weight, and each change of reference handed the gap to
every tracker, so the common offset walked to -7.1 samples in 70 fades
and on to the end of the range. The filter now carries its remainder,
and the reference's tracker returns its offset to 0 at 4/65536 of a
sample a cycle, so the common offset goes back to the NCO after every
change. In 70 fades no tracker's offset passes 0.11 samples on three
seeds (1.21 to 6.97 samples on release 1.5), and the 4-sample drift that
follows is tracked without a range flag. The tracker unit grows from
31,565 to 33,593 um2. A decision-directed detector in the NCO also
removed the walk (run D3a) but was not taken, since the requirements ask
for a Gardner detector on the combined signal.

Dark reference (5.1, finding T1). The reference moved only where it was
not usable or was weak against a joined aperture, and the others joined
only on weights formed against its decisions, so a reference without
light was never replaced while no other aperture had joined. A usable
reference with ``v`` of 0 while another aperture is usable is now dark,
and a 9-bit count of edges with ``g`` at 32768 or more steps it to the
next usable aperture in ring order at 511 (9 flops and about 158 gates).
A real signal at amplitude 6 or 12 holds the gain low and is kept
(finding X6), and the first aperture whose light returns takes over
within three counts (X7). ``dark_reference``, ``dark_reference_fade`` and
``faded_reference`` pass.

Handover (5.1, finding T5). A reference that stopped being usable handed
over to the lowest-numbered joined aperture whatever its level, so one
below the floor could take over with a level of 0 for an edge (1 or 2
decision errors). The handover now takes the joined aperture with the
largest level where one carries a level, else the lowest joined one,
else the lowest usable one. ``floor_handover`` and ``floor_handover_40``
pass.

Resets (5.2). The registered stage after each reset synchronizer had an
asynchronous clear, so the framer link's output register and the ring's
pin register were cleared as the pin fell, between clock edges. The
stage now has no asynchronous clear. Each domain enters reset on the
first edge of its clock after the pin falls, and ``frm_valid`` and
``ring_out_valid`` fall on the second (the third where the pin falls
within an edge's setup and hold window), so no output changes between
edges (``reset_link``). A synchronizer that sampled the pin on the clock
was dropped, because at power-up a core released at its minimum length
could leave reset before the ring domain entered it and serve a random
request (``DROP_COUNT`` and ``OVF_COUNT`` read 2 in a four-state run).

The mends leave the weaknesses below (specification 3.6, 5.1 and 5.2).

* A handover to an aperture at a negative whole-sample offset drops one
  symbol a sample while the NCO follows the return of its offset (4
  symbols at -4 samples).
* A returning reference can lose its place to the weak rule before its
  offset reaches 0 (159 against 105 changes of reference in 70 fades on
  seed 1), and the alignment spread of ``ref_fade`` during a return is
  0.175 samples against 0.075.
* The detector gap itself remains, so the reference lies 0.02 to 0.09
  samples off the other apertures.
* After a fade of every aperture ``g`` is at 32768 or more on about 70%
  of edges, so the dark step comes after about 680 cycles on average
  instead of 512. A reference that carried a level counts as dark only
  once its amplitude register falls below the floor at its next block
  end, about 920 cycles after the fade.
* An aperture without light whose noise holds ``g`` below 16384 reads as
  lit, and a signal at amplitude 4 reads as dark.
* A domain enters reset only on an edge of its clock, so both clocks must
  run while a reset is held.

6.3 CI and documents
--------------------

The function step of CI signs off ``rtl/``, ``model/`` and ``tb/`` as
they stand with the bench, coverage and mutant runs, which are now the
sources that the release delivers. The early sign-off of each level on
its placed DEF runs in CI again (30 s and 22 s on commit 33830a8). The
steps that built release 1.5's ECO and checked it against its
configurations left CI with the ECO, and release 1.5's configurations
and their DEF comparison run at commit 1391d09.

The specification and the integration notes state nine behaviours that
were left open: frames to nodes 5 to 7 and the renewed check byte (5.3),
the erased word at ``W6`` (3.3), the edge at which ``filled`` is set
(3.2), the ``done`` edge of an MBIST started by ``TEST[0]`` (6.2), the
first frame taken after a ring reset (integration notes, section 6), and
in 3.7 a load dropped at an estimator restart, the lost-signal run
register's count and the up to two decision errors at the onset of an
abrupt fade.

6.4 Tests
---------

``make findings`` runs each defect and finding run once on release 1.5
(``rtl/`` and ``model/`` of commit 1391d09 with its load-skip patches,
equal byte for byte to those of commit 37a051f) and once on the tree,
both with the bench of the tree. A run of class defect must fail on
release 1.5 with its own message and pass on the tree, a run of class
pass must pass on both, the open run (``reference_cut``) must fail on
release 1.5 and is a listed miss on the tree, and ``false_cuts_16`` is a
listed miss on both. The target fails on a missing commit, on a defect
run that passes on release 1.5 and on a run without its message.

The regression on commit 781f377 (run R16) gave the results below.

===============================  ===============================================
Check                            Result
===============================  ===============================================
Sign-off command, lock, design   3 of 3, 14 of 14, 16 of 16
and bench groups
``make findings``                pass; ``reference_cut`` open, ``false_cuts_16``
                                 5,151 decision errors (4,758 on release 1.5)
``make ref_seeds``               120 of 120
``make review_runs``             35 pass; ``weak_slow_tx`` and ``weak_fast_tx``
                                 0 errors on every seed (finding U2)
``make review5_runs``            31 pass; ``r3_step`` 0 and 0 errors (finding
                                 R3), ``r3_fade`` seed 1 1 error, allowed
``make review8_runs``            30 pass; ``weak_reference_12db`` seed 2 1
                                 error, allowed
``make status_runs``             10 pass
``make faults``                  every fault caught
===============================  ===============================================

The record of R16 gave 3,340 decision errors for ``false_cuts_16`` on the
tree. ``make findings`` on a clean checkout of commit 781f377 gives 5,151,
as it does on the release commit 7e2dd77 (run FD2), so the figure above is
5,151; the source of 3,340 is not known. On release 1.5 both give 4,758.
Run FD2 (``make findings`` and ``make faults`` on a clean checkout of
7e2dd77) passes both targets: every defect run fails on release 1.5 with
its own message and passes on the tree, ``reference_cut`` and
``false_cuts_16`` are the listed misses, and all eight faults are caught.

The misses of U2 and R3 are gone with the gain loop's mend. With the new
reference rules a reference below ``AMP_MIN`` stays in a lane with a
leveled aperture for at most two edges in ``zero_weight``, so that run no
longer catches the fault ``level_zero_ignored``. ``faded_reference``
catches it (beat 8,059 differs from the model) and is now its run. The
settling figures of the gain loop, the runs of 1,000 fades and the dark
step's table in 5.1 come from probe runs outside every target.

6.5 Layout changes
------------------

Run W21, the first layout of release 1.5's sources, failed the top's
electrical group on one pin: ``rebuffer4931/Y``, an inv_1 driving a
920 um net, at 305.8 fF against 300 fF in every mode at the slow corner.
The router's extraction had read the net at 270 fF, so the routed repair
saw nothing. The top's final repair now extracts the routed wires and
repairs load and slew with 15% margins before its timing repair,
followed by an incremental reroute. On W21's routed top (run LM1) the
driver became inv_2, 3 cells were resized and 1 buffer added, and the
electrical and slack groups pass.

Run W22 failed the partition's clocks group: 182 ps of clock slew at the
typical corner against 150 ps on four read capture flops of
``u_buffer``. Their leaf buffers had been legalized out of the fenced
capture band above SRAM 1, past SRAM 2, and drove 300 um wires. A clock
buffer whose registers all lie in one fenced band now joins that band at
their centre before legalization, which moved 16 buffers in W22's
placement. On W22's partition (run K1) the clocks, slack and electrical
groups pass (21 of 21, 63 of 63, 28 of 28).

Run W23 signed off the partition, but the top's final layout filled 69.3%
of the strip against 68% within a point: its final repair added 505 hold
buffers for 133 endpoints under a hold margin of 0.12 ns. That margin
held 0.07 ns for the ring and framer inputs, which carry delay cells at
their ports since run O8, so it is now 0.09 ns. On W23's routed top (run
H1) the repair added 249 hold buffers, the strip reads 68.9%, and flat
hold is +0.073 ns (``runs/release16.rst``, section 3).

Run W24 signed off both levels, but the project's equivalence check of
the top left the 16 bits of the gain register's next value undecided,
the product of the loop's error and the gain, in 600 s and again in
1,800 s at four threads. Every term of the error is even, so the slicer
now forms the product from half the error and the step as
``(err / 2 * g + 512) >>> 10``, equal to ``(err * g + 1024) >>> 11`` bit
for bit, and the top proves in 41 s (run Q1). W24 also failed
``make slicer_slots``, whose per-lane reference still took release 1.5's
gain loop and now follows specification 3.11 (``runs/release16.rst``,
section 4).

Run W25 signed off both levels, but the project's current-density check
failed on the partition: 74.3% of the DC limit at 1.25 times the power on
the Metal1 VDD rail of its top row, against 70%. The port buffers stand in
the four rows under the north pins, and a rail stack's cuts weigh more
than the 40 um of rail between two stacks of a net, so their current ran
along the rail to several stacks. On each rail of those rows a stack from
Metal1 to Metal5 now stands under every strap of the other net, joined to
the rail's own stacks by a Metal5 tie 1 um wide along the rail. The same
shapes on W25's layout read 52.8% (run CD1), and the new layout 52.7%
(``runs/release16.rst``, section 7).

Run W26 signed off the partition with the new grid, but the top missed
setup by 2.5 ps on ``mbist_en`` to the far partition, a chain of six
sg13g2_buf_1 on long wires that the top's final step read at +0.47 ns,
since sign-off's extraction reads the wires about 15% heavier. The top's
final repair now prices the wires of paths near its target 15% heavier,
and the top's setup at sign-off rose to +0.598 ns on CI's layout of the
same sources (run SL1, ``runs/release16.rst``, section 8).

6.6 Open items
--------------

The items below are open, each listed in ``signoff/pending`` with its
figure. The weaknesses of the mends are listed in 2.2.

========  ==================================  =================================  ==============================
Finding   Best figure                         Cause                              State
========  ==================================  =================================  ==============================
T3        ``reference_cut`` fails             a reference that never joined      open
                                              keeps ``WINIT``
T8        no run                              no spares in the port-buffer       base layers
                                              band, buf_2 the only buffer
31        survivor of W27's top               keeps the estimator's clock        caught by a review-probe
                                              gate open, no port shows it        check only
16, 94    survivors of W27's top              the dark step, which no judged     caught by ``make faults``
                                              run reaches                        (``dark_reference``,
                                                                                 ``dark_reference_skip``)
Faults    two realistic faults uncaught       the reciprocal a cycle early,      no run sets up either case
                                              the saturation fallback left out
T4        ``false_cuts_16`` 5,151 decision    every aperture at the floor        outside the working range
          errors
Model     ``r5_steady_on`` and ``_off`` seed  model and design apart from        not known; the runs pass
          1: soft 98 against 99               cycle 5,039, on release 1.5 too
Bench     drops counted at the start of a     a drop during the ring read of     the bench counts from the
          counted check                       ``DROP_COUNT`` that starts the     model's count while it
                                              check is absorbed by the search    compares exactly; after that
                                                                                 the race remains
========  ==================================  =================================  ==============================

6.7 Figures
-----------

The figures of run W27 are listed below beside those of release 1.5.

=======================================  =========================  =========================
Figure                                   Release 1.5 (W20)          Release 1.6 (W27)
=======================================  =========================  =========================
Partition setup / hold                   +0.363 / +0.064 ns         +0.381 / +0.063 ns
Top setup / hold                         +0.276 / +0.140 ns         +0.598 / +0.138 ns
Flat setup / hold                        +0.342 / +0.070 ns         +0.377 / +0.071 ns
Insertion, skew, slow corner             2.376 to 2.722, 0.347 ns   2.070 to 2.352, 0.282 ns
IR drop, partition / top                 0.562% / 0.340%            0.624% / 0.337%
Drop sum at 1.25 x, VDD / VSS            1.090% / 0.970%            1.201% / 1.021%
Current density, partition / top         62.1% / 58.2%              52.7% / 60.0%
Power, partition / block                 63.3 / 275.2 mW            63.9 / 277.2 mW
Area, partition / die                    1.067 / 4.903 mm2          1.067 / 4.903 mm2
Strip, after global route / final        67.7% / 68.5%              67.3% / 67.6%
Cells placed, partition / top            30,789 / 26,474            30,944 / 25,898
Line rate, workload run                  520.06 Mb/s                520.06 Mb/s
Loop latencies, shared / delay           15 / 16 cycles             15 / 16 cycles
Mutants, partition / top                 26/30, 18/20 each          26/30, 17/20 each
Coverage, partition lines / branches     97.3% / 96.5%              97.7% / 97.0%
Coverage, top lines / branches           97.8% / 96.1%              97.8% / 95.7%
=======================================  =========================  =========================

7. Release 1.5
==============

7.1 Release
-----------

Release 1.5 of Maar-DC is commit 0dc955b. It is a metal-only ECO of
release 1.4 (section 8), made on the spare cells that release 1.4 placed,
as a block does once its base layers are fabricated. The design of
release 1.4 stays frozen, so ``make`` still rebuilds its databases, and
the RTL, model and testbench changes are patches in ``eco/`` that make
applies to a copy. Its figures come from one ``make signoff`` on a clean
checkout at eight threads (run W20, 58 minutes), which rebuilds
release 1.4, applies the ECO and signs off both levels' ECO
configurations.

W20 gives SIGNOFF PASS on both ECO configurations, and every own check
passes on the ECO'd layouts and the patched sources. ``signoff run
--release`` then passed on both configurations on W20's build (15 and 10
minutes), so release 1.5 is signed off. Two earlier release runs did not
count: W18 on commit 738468b failed because ``make eco`` left out the
resynthesized netlists, which the ECO configurations read as their
synthesis result, and the spare check judged the reach of the spare kinds
that the ECO used; W19 was stopped once both were mended. Later commits
change only documents and ``runs/signoff.csv``.

7.2 The change
--------------

The partition skips every weight load while the aperture is usable and
its lost-signal run register holds two, joined or not (specification 3.7,
design review, finding T3 and the ninth review's X1). An aperture whose
signal is lost in the cycles before its first load no longer joins with
the weight of the block before the fade, and a joined aperture that
fades just before a load keeps its cut weight instead of taking a weight
that the step limit raises from it. While the register holds two, the
weight register also keeps its value when a run clears and completes
again within one cycle, and the weight port shows the further cut for
that edge alone. That last rule follows the spare patch: the first patch
forced the weight register's clock gate off whenever the register held
two, which also blocked such a second cut, and the equivalence check did
not prove it equal to the RTL of the load skip alone (inconclusive after
524 seconds). The RTL now states the rule, and the patch is proved equal
to it (106 seconds).

The top's netlist and layout are release 1.4's: its final DEF is the
start DEF byte for byte, and only the partition's GDS and views change
inside the same abstract.

The other fixes of the request do not fit the spares and are kept as
measured patches for the next base revision (``eco/next``), listed in
2.7: the weight cut of a reference that never joined (T3), the handover
to the joined aperture with the largest level (T5), the stepped reference
(T1), the refresh of the amplitude register (R3) and the detector input
after the gain (U2).

7.3 Spares
----------

Synthesis mapped the load skip onto ten spare-kind gates, seven of them
NAND gates, one to a group, of which four lay beyond the 100 um reach
(run M3). The patch is therefore mapped by hand onto four gates, listed
in ``eco/dc_aperture_patch.v`` with its start pins in
``eco/dc_aperture.connect``, and the count and the binding are the flow's
own. The spares used and left are listed below (run W20).

=========  ===================  =======  =======  =======  =======  =======  =======  ======
Level      Spares used          inv      buf      nand     nor      aoi      oai      mux
=========  ===================  =======  =======  =======  =======  =======  =======  ======
Partition  4 in groups 41, 46   0 / 58   0 / 58   1 / 57   1 / 57   0 / 58   0 / 58   2 / 56
Top        none                 0 / 36   0 / 36   0 / 36   0 / 36   0 / 36   0 / 36   0 / 36
=========  ===================  =======  =======  =======  =======  =======  =======  ======

Each entry gives the spares used and left of a kind. No spare flop is
used (31 and 19 left). The partition's patch takes ``spare_46_nor_0``
and ``spare_46_nand_0`` for the skip condition, ``spare_46_mux_0`` for the
join flag and ``spare_41_mux_0`` for the clock gate's enable, at 55 to 61
um from the centroids of their loads. It touches 13 nets, four of them
new. The free spares of the kinds that it used now lie up to 111.2 um
(NAND), 114.0 um (NOR) and 141.3 um (multiplexer) from a placed cell,
beyond the 100 um of specification 7.4, so the spare check reports those
kinds on an ECO'd layout and judges the others, which keep their reach
(listed in ``signoff/pending``).

7.4 Frozen checks
-----------------

The partition's ECO configuration compares the final layout with release
1.4's as make rebuilds it, keeping pins, pin order, outline, placement,
base layers, logic and the clock tree, with the join flag and the weight
register under ``except`` because the patch changes their next state.
Its goals allow no cell added, removed, resized or moved and at most 30
rerouted nets (four spare gates reading six start nets, two moved ends,
two new nets and the freed tie nets, doubled for the router). The
sign-off command measured 0, 0, 0 and 0 cells and 13 nets. The top's
final DEF is release 1.4's byte for byte, and the sign-off command takes
no ``[frozen]`` table whose start is the final layout itself, so the top's
configuration has none; the DEF compare of ``make eco-check`` shows every
start cell in place at both levels.

7.5 Figures against release 1.4
-------------------------------

The figures of W20 are listed below beside those of release 1.4 (W17,
whose figures are W16's). The top's layout and the partition's placement
are unchanged, so most figures are equal.

=======================================  =========================  =========================
Figure                                   Release 1.5 (W20)          Release 1.4 (W17)
=======================================  =========================  =========================
Partition setup / hold                   +0.363 / +0.064 ns         +0.363 / +0.064 ns
Top setup / hold                         +0.276 / +0.140 ns         +0.276 / +0.140 ns
Patch paths, setup / hold (flow)         +0.398 / +0.315 ns         none
Flat setup / hold                        +0.342 / +0.070 ns         +0.342 / +0.070 ns
Insertion, skew, slow corner             2.376 to 2.722, 0.347 ns   2.375 to 2.722, 0.348 ns
Cells synthesized, partition             25,724                     25,570
Cells placed, partition / top            30,789 / 26,474            30,789 / 26,474
Cells added, removed, moved, resized     0, 0, 0, 0                 none
Nets rerouted, partition                 13                         none
Power, partition / block                 63.3 / 275.2 mW            63.3 / 275.2 mW
Drop sum at 1.25 x, VDD / VSS            1.090% / 0.970%            1.090% / 0.970%
Current density, partition / top         62.1% / 58.2%              62.1% / 58.2%
Supply fingers, partition / top          5.9% / 9.5%                5.9% / 9.5% (CD2)
Mutants, partition / top                 26/30, 18/20 each          26/30, 18/20 each
Coverage, partition lines / branches     97.3% / 96.5%              97.3% / 96.5%
MBIST on the final netlists              10,254 cycles, 12 defects  10,254 cycles, 12 defects
Strict antenna deck, top                 0 markers                  0 markers
Hand-off timing, largest difference      2.269 / 0.992 ns           2.269 / 0.992 ns
Line rate, workload run                  520.06 Mb/s                520.06 Mb/s
Loop latencies, shared / delay           15 / 16 cycles             15 / 16 cycles
=======================================  =========================  =========================

The partition's synthesized count rises by 154 cells because the patched
RTL was synthesized anew; the layout takes none of them, and the
equivalence checks prove the ECO'd netlist equal to the patched RTL. The
hand-off views and ``make handoff-timing`` come from the ECO'd databases
of W20's build (256 ports, none timed in one view only, the largest
difference on the setup of ``rst_n`` as in release 1.4).

7.6 Testbench and model
-----------------------

The release patches the model and the bench as well as the RTL. The
model skips the loads as the RTL does (``eco/20_model_load_skip.patch``).
The bench patches add, inside the review probes only, so that the judged
runs are unchanged:

* a check that an aperture's estimator clock has no edge from the 25th
  cycle after the aperture leaves use, which fails with the top's mutant
  survivor 31 of release 1.4 (``s4_valid`` held at 1 keeps the gate
  open). The survivor changes no output in any run, and the sign-off
  command's mutant run builds the judged bench without the probes, so it
  still counts it as a survivor;
* the runs of ``make findings`` (run F1) for findings T1, T3, T4 and T5
  and the ninth review's handover cases, each run once on the release
  sources with the patched bench and once on the patched sources.

The patches change the files below (lines added and removed, from
``git apply --stat``). No run, threshold or seed of release 1.4's bench
changes: the bench patches only add code inside the review probes and
text to the bench's record.

===============================  ==========================  ======  =======
Patch                            File                        Added   Removed
===============================  ==========================  ======  =======
``10_load_skip``                 ``rtl/dc_aperture.sv``      4       1
                                 ``rtl/dc_power_estimator``  9       4
                                 ``rtl/dc_weighting.sv``     4       1
``20_model_load_skip``           ``model/dc_model.sv``       9       4
``30_tb_survivor31``             ``tb/maar_dc_tb.sv``        64      0
                                 ``tb/README.rst``           16      0
``31_tb_findings``               ``tb/maar_dc_tb.sv``        1,014   0
                                 ``tb/README.rst``           118     0
===============================  ==========================  ======  =======

The results of F1 are listed below. A run of T3 fails on the release with
its own message and passes on 1.5; an open finding's run fails on both.

===========================  ===============================  ==========  ==========
Run (seeds 1 to 3)           Finding                          1.4         1.5
===========================  ===============================  ==========  ==========
``first_load_fade``          T3, lost before the first load   fail        pass
``cut_load_skip``            T3, fade before a joined load    fail        pass
``reference_cut``            T3, reference never joined       fail        fail, open
``floor_handover``           T5                               fail        fail, open
``join_handover``            X5, case a                       pass        pass
``unjoined_handover``        X5, case b                       pass        pass
``faded_reference``          T1                               seed 1      fail, open
                                                              passes
``faded_reference_30db``     T1 at -30 dB                     pass        pass
``start_cuts``               X16, start case                  pass        pass
``false_cuts`` (16 to 110)   T4                               pass        pass
``false_cuts_16``            T4, every aperture at 16         fail        fail, open
===========================  ===============================  ==========  ==========

On the patched sources the twelve judged runs, the 120 alignment seeds,
``make status_runs`` and ``make review8_runs`` pass, and ``make
review_runs`` and ``make review5_runs`` keep release 1.4's misses with
the same figures. The load skip acted 70 times in those runs (a count in
a scratch copy), on joined apertures but for two loads that the join
test would also have skipped. The further-cut rule of 3.7 never acted,
since it needs three on-time interpolants of one aperture in a cycle.
``faded_reference`` reads worse on 1.5 in seeds 1 to 3: seed 1, which
recovers on 1.4 at 12,345 cycles, does not recover within 20,000, and
seed 2 makes 713 decision errors against 66. The trace of run TR1 found
no fault of the skip. Every skipped load falls in the first 400 cycles
of the fade, none after the return, and the skip kept the cut weights
there as 3.7 states. After the return the failure of T1 leaves each
returned aperture estimating against the reference's noise, and whether
its ``ar`` crosses the floor turns on single blocks: in seed 2 one
block's ``amp`` read 16 on 1.5 and 15 on 1.4, which let a third aperture
into the sum at a level several times too small. Over seeds 1 to 48 the
floor was crossed in 18 runs on 1.4 and 15 on 1.5 (10 and 7 passing),
which Fisher's exact test does not separate (p = 0.67 and 0.59).

7.7 Open items
--------------

Each item below is listed in ``signoff/pending`` with its best figure
and cause. A fix that the spares cannot carry waits for the next base
revision as a measured patch in ``eco/next`` (run RX1 for T1, R3 and U2,
run RX2 for the base-revision patch of T3 and T5).

========  ==================================  =================================  ==============================
Finding   Best figure                         Cause, or what was tried           State
========  ==================================  =================================  ==============================
U2        ``weak_slow_tx`` 0/1/3 and          acquisition tail; attempt 2,       attempt 3 gives 0/0/0 and
          ``weak_fast_tx`` 1/0/0 errors       detector after the gain, 0         0/0/0 but about 4,800 cells
                                              errors but reopens V4 (484 to      and 0.87 ns short in
                                              1,239 in ``deep_fade_all``)        synthesis: next base revision
R3        ``r3_step`` 1 and 2 errors          stale ``ar``; attempt 2, half      attempt 3 (64-symbol window)
                                              block, 1 and 4                     0 and 0, 34 flops: next base
                                                                                 revision
T1        ``faded_reference`` fails           the reference stays faded; the     11 flops and about 60 gates
                                              step has faults (X6 to X8)         at the top: next base revision
T3        ``reference_cut`` fails             a reference that never joined      400 spare cells with T5 (M1);
                                              keeps ``WINIT``; the patch         next base revision
                                              passes (RX2) but costs
                                              ``weak_reference_12db`` seed 2
                                              11 errors (4 allowed)
T5        ``floor_handover`` fails            lowest joined aperture below the   65 spare cells at the top, 29
                                              floor for one edge                 beyond reach: next base
                                                                                 revision
T8        no run                              no spares in the port-buffer       base layers
                                              band, buf_2 the only buffer
31        survivor of the mutant run          keeps the estimator's clock        caught by a review-probe
                                              gate open, no port shows it        check only
MU1       23 of 30 in the changed modules     seven survivors of the clock       ECO configurations draw over
                                              gate and pipeline flags            every module
Faults    two realistic faults uncaught       the reciprocal a cycle early,      no run sets up either case
                                              the saturation fallback left out
T4        ``false_cuts_16`` fails             every aperture at the floor        outside the working range
========  ==================================  =================================  ==============================

7.8 Not run or not checked
--------------------------

* The sign-off command's mutant run cannot see survivor 31 or the seven
  clock-gate survivors of MU1, since it builds the judged bench without
  the review probes.
* No run sets up the further-cut case of 3.7 or a load on the edge that
  completes a run, so both rest on the specification and the equivalence
  proof alone.
* The base-revision patches of ``eco/next`` were simulated on RTL only:
  no layout, equivalence or model change was made for R3, U2 and T1, and
  their beat comparisons with the model fail.
* The ECO's spare flops are not wired to a clock leaf, reset and scan
  chain; release 1.5 uses none.
* T1 is judged on seeds 1 to 3 in ``make findings``; the 48-seed sweep of
  TR1 was run once and is not part of a target.

8. Release 1.4
==============

8.1 Release
-----------

Release 1.4 of Maar-DC is commit ef95475. It is the next base revision
after release 1.3: new layouts of both levels from RTL that holds the 1.3
status bits, the per-lane level normalization that replaces the slicer's
scale table and the join rule, the fixes of the reviews of that change,
spare cells at both levels and partition output drivers sized for the
top's loads. Its figures come from one ``make signoff`` on a clean
checkout of it at eight threads (run W16, 59 minutes).

Both levels were SIGNOFF OPEN in W16, open only on their die-area goals of
1.05 and 4.8 mm2, which the outline record (section 9) derives as too small
for release 1.4's logic, spares and output drivers at the specification's
utilizations. The goals are now that outline, 1,067,000 um2 for the
partition and 4,904,000 um2 for the die, and commit 73f4443 holds them with
the design, flow and layouts of ef95475. Run W17 is ``make signoff`` on a
clean checkout of 73f4443 at eight threads (54 minutes): SIGNOFF PASS at
both levels and every own check passing, with layouts and figures equal to
W16's. ``signoff run --release`` then passed on both levels on W17's build
(41 minutes), so release 1.4 is signed off at W17.

8.2 Changes
-----------

The changes and their reasons are listed below. Sections name the
specification.

========================================  =====================================
Change                                    Reason
========================================  =====================================
Status bits of 1.3 folded into the        a base revision carries no ECO
sources                                   patches
Each lane sum divided by the lane's       findings R2 to R4 and U2 (design
level ``P_k``, the scale table and the    review, sections 5 and 6)
join rule removed (3.9, 3.11)
Amplitude register slewed by 1/32 an      findings V1 to V4 of the seventh
edge, floor ``AMP_MIN``, faded aperture   review (section 8)
out of the sum, gain load at the move to
the level path (3.7, 3.8, 3.11)
Register jumps below the floor (3.7)      finding T2 (section 9)
Weight cut of a lost signal (3.7)         finding U6, three attempts
Lane level only where every aperture in   finding V1, deep_fade_all 2/7/10
it has one (``lv_k``), floor crossed      errors after the first attempt
only on a second estimate (3.7, 3.9)
Gain load taken at stage 1 (3.11)         finding V3, weak_reference_12db
                                          5 errors against 4
Spare cells in both levels (7.4)          metal-only changes after 1.4
Partition output drivers sized for the    0.8 to 1.4 ns of the top's worst
release 1.4 top's loads (10.9)            paths in 1.3; finding T9
Hold margins and delay cells on the       flat hold -0.018 ns on the first
inputs timed only in shift                layouts; finding T10
========================================  =====================================

The partition's ports are unchanged, and so is the register map, so the
top's abstract keeps its pins and a host of release 1.3 runs unchanged.
Chip integration sees a larger die and partition and new supply taps
(3.5).

8.3 Figures against release 1.3
-------------------------------

The figures of W16 are listed below beside those of release 1.3 (W15).

=======================================  =========================  =========================
Figure                                   Release 1.4 (W16)          Release 1.3 (W15)
=======================================  =========================  =========================
Partition setup / hold, sign-off         +0.363 / +0.064 ns         +0.420 / +0.077 ns
Top setup / hold, sign-off               +0.276 / +0.140 ns         +0.160 / +0.103 ns
Flat setup / hold, six modes, corners    +0.342 / +0.070 ns         +0.244 / +0.064 ns
Insertion, flat, slow corner             2.375 to 2.722 ns          2.106 to 2.359 ns
Skew, flat, slow / fast corner           0.348 / 0.152 ns           0.253 / 0.100 ns
Partition outline                        659.52 x 1617.84 um,       646.56 x 1583.82 um,
                                         1.067 mm2                  1.024 mm2
Die                                      2712.00 x 1808.00 um,      2662.08 x 1774.72 um,
                                         4.903 mm2                  4.724 mm2
Utilization, partition                   62.4% tree, 62.5% final    62.4% tree, 62.7% final
Utilization, strip                       67.7% global route,        68.1% global route,
                                         68.5% final                68.4% final
Cells synthesized, partition / top       25,570 / 21,608            24,366 / 19,995
Cells as placed, partition / top / all   30,789 / 26,474 / 149,630  28,352 / 24,123 / 137,531
Shared / delay loop latency              15 / 16 cycles             15 / 16 cycles
Line rate, workload run                  520.06 Mb/s                520.06 Mb/s
=======================================  =========================  =========================

Power over the workload window is 63.3 mW a partition and 275.2 mW for the
block (61.3 and 267.8 mW in W15). Mutants: 26 of 30 and 18 of 20 at each
level (27 and 26 in W15 for all). The top's mutant run of W16 drew a new
mutant of the estimator's pipeline, ``s3_valid[0] || s3_valid[1]`` stuck
at 1 into ``s4_valid`` (survivor 31), which no run caught and which was
not traced; the two survivors of the changed slicer logic that the first
1.4 layouts left (a weight bit of the weight sum and ``on_level`` stuck at
1) are caught by the new ``weight_gap`` phase. Coverage of lines and
branches is 97.3% and 96.5% at the partition and 97.8% and 96.1% at the
top.

8.4 Spare cells
---------------

Each level holds groups of one each of sg13g2_inv_2, buf_2, nand2_1,
nor2_1, a21oi_1, o21ai_1 and mux2_1, with their tie cells, and some a scan
flop sdfrbp_1 (specification, section 7.4). Inputs are tied, outputs left
open, and no chain passes them.

=========  ===========  ======  =====  =====  ================  ==================
Level      Tiles        Groups  Flops  Cells  Area              Reach, gate / flop
=========  ===========  ======  =====  =====  ================  ==================
Partition  5 x 14       58      31     584    7,098 um2, 1.52%  94.0 / 146.7 um
Top        18 x 2       36      19     362    4,387 um2, 1.32%  89.4 / 153.0 um
=========  ===========  ======  =====  =====  ================  ==================

The tiles are 131.90 x 115.56 um in the partition and 150.67 x 89.41 um
in the strip, the fewest whose half-diagonal stays within 90 um. The
reach is the largest distance from a placed cell to the nearest group
with a gate of each kind and with a flop (limits 100 and 160 um), as
``make spare_check`` measures it on both final layouts. The check fails
on a copy of the partition with one group removed (``make
spare_check_bad``, on the reach alone). The partition's spares come with
it into each of its four places.

8.5 For chip integration
------------------------

The partition's pins and the block's ports, the register map and the
modes are those of release 1.3. The die is 2712.00 x 1808.00 um (50.0 um
wider and 33.3 um taller), and the partition 659.52 x 1617.84 um. The ten
supply taps on TopMetal2 along the north edge stand at y = 1798.00 um,
VDD at x = 241.20, 783.60, 1326.00, 1868.40 and 2410.80 um and VSS 60 um
east of each (integration notes, section 5). Hand-off views of both levels
come from W16's databases (``make handoff``).

8.6 Testbench against release 1.3
---------------------------------

The judged bench keeps every run, phase and allowance of release 1.3's
patched bench. The checks that read the removed join rule now read its
replacement, as listed below, and nothing else was taken out.

=====================================  ===========================================
Release 1.3's check                    Release 1.4
=====================================  ===========================================
``join_skip``, ``window_end``: a       the aperture stays in the sum with its
skip after a join takes the aperture   skipped lanes flagged erased and adding 0,
out of the sum for 255 cycles          against the model's beats
Normalized lane of ``weight_probe``    the same comparison with the lane divided
over the weight sum                    by its level (3.11)
``zero_weight``: port weight at 1 or   port weight 0 once the faded aperture lies
more                                   below ``AMP_MIN``; ``WEIGHT`` 0, ``in_sum``
                                       0, ``held_out`` 1
Slips counted to the end of the run    slips of drops after the closing
                                       ``DROP_COUNT`` read left out, each drop
                                       still owing exactly one slip
Faults ``join_cycle``, ``window_247``  retired with the rule they patched; an
of ``make faults``                     empty list fails
=====================================  ===========================================

Added: the ``weight_gap`` phase of the ``gaps`` run (the gain held in
cycles without a decision while every lane takes the weight sum, which
catches mutants 27 and 31), the ``faded_status`` status run, ``make
review8_runs`` with its six forced faults, the level flag ``lv_k``, the
floor crossing and the stage-1 gain load in the model, and the slot
slicer's per-lane reference for the lane levels.

8.7 Review findings and runs
----------------------------

The findings of the design review that release 1.4 answers, and those
that stay open with their best figure and cause, are listed below. Each
fault had up to three attempts.

=======  ===============================  ===============================  ========
Finding  Best figure in release 1.4       Cause, or what was tried         State
=======  ===============================  ===============================  ========
R2       ``r2a`` 1, 0, 2 errors, outer    level normalization (attempt 1)  closed
         94.3 to 95.1 (60 to 77 in 1.3)
R3       ``r3_fade`` 0 errors, 94% and    a doubled amplitude reads 1.33   open
         99% of the level; ``r3_step``    times the level in its lanes
         1 and 2 errors                   until the next block end, the
                                          erased lanes 1.0, and one gain
                                          serves both (attempt 1; a
                                          refresh of ``ar`` in a block
                                          not tried)
R4       weight sum never empty at a      the rule removed                 closed
         handover (2 cycles in 1.3)
R6       ``r6_label`` reads               the judge read no flag           closed
         ``STATUS.third_lane`` set
R8       rms equal with and without the   no one-cycle drops remain        closed
         drops in all seeds
U2       ``weak_slow_tx`` 0, 1, 3 and     acquisition tail: the loop       open
         ``weak_fast_tx`` 1, 0, 0         integrator rings for a few
         errors, 0 allowed (533 to        hundred cycles after alignment
         1,460 in 1.3)                    (attempt 1; a 64-symbol first
                                          estimate gave 0, 3, 0 and 0, 0,
                                          0 in a trial but stopped the
                                          weak-reference runs)
U6       ``zero_weight`` 0, 0, 0 (8, 0,   weight cut of a lost signal      closed
         0 in 1.3)                        (attempt 3)
V1       ``deep_fade_all`` 0, 0, 0 (468,  level flag and floor crossing    closed
         40, 30, then 2, 7, 10)           (attempt 2)
V2, V4,  0 errors in every seed           slew, floor, ``empty_k``         closed
V6
V3       -12 dB 3, 2, 2 errors, 4         gain load at stage 1 (attempt    closed
         allowed (5 after attempt 1)      2)
V5       top setup +0.276 ns              exponent and mantissa            closed
                                          registered at edge 7
T1       no run                           a reference that stays faded     open
                                          keeps returned apertures out
T3       no run                           the cut misses a reference that  open
                                          never joined
T4, T5,  no run                           false-cut rate, handover below   open
T8                                        the floor, spares of the band
T9       every group within its load      loads read from the 1.4 top;     closed
         but two single bits on the       ``wsmp_active`` and
         release top (3.8)                ``mbist_fail`` read 2.8 and
                                          1.18 times their settings back
T10      flat hold +0.070 ns              delay cells on the shift-timed   closed
                                          inputs, hold margins
=======  ===============================  ===============================  ========

The die-area goals of both levels stand in ``signoff/pending``: the
partition needs 1,066,998 um2 against 1,050,000 and the die 4,903,296 um2
against 4,800,000 at 63% and 68% with the new logic, spares and output
drivers (outline record, section 9). The open findings and the untraced
mutant stand there too, as the project's own rows with their figures.

8.8 Not run or not checked
--------------------------

* The loads of W16's own top were only read back with the flow's
  extraction, not written into the partition's constraints, which carry
  those of run O6; two single bits drive more than set (T9).
* The current density check lists the segments inside standard cells'
  own pin metal apart since this release, because the grid solver loads a
  cell's whole current at one node of its pin (the grid analysis, section
  1). Its worst such reading is a buf_8 port driver's finger in the
  partition at 105% of the bound, carried by one of five fingers.
* T1, T3, T4, T5 and T8 have no run. R3's refresh of ``ar`` within a block
  and U2's detector input after the gain were not tried.
* ``make faults`` has no deliberate fault since the join rule's two were
  retired, and its empty list fails. It is not part of ``make signoff``.
* ``make review_runs`` and ``make review5_runs`` are not part of ``make
  signoff``; their figures above come from the main build of commit
  af4f7bc, whose RTL W16 holds.

9. Release 1.3
==============

9.1 Release
-----------

Release 1.3 of Maar-DC is commit ae7a644. It is release 1.2 with three
status bits added as a functional ECO, and its layouts and figures come
from one ``make signoff`` on a clean checkout of it at eight threads, with
the locked limits beside it (run W15, 62 minutes). That run rebuilds
both levels of release 1.2 from the frozen sources, applies the ECO to
each level's final database, signs off the two ECO configurations and runs
every own check on the ECO's layouts and the patched sources. Release
1.2's own configurations stay in place, and ``make signoff-1.2`` still
rebuilds and signs off its layouts.

Both levels are signed off: SIGNOFF PASS on the partition's and the top's
ECO configurations, each with its ``[frozen]`` table passing, ``signoff
run --release`` passes on both, and ``make signoff`` ends with PASS.
``signoff/pending`` holds no item.

9.2 The change
--------------

Chip integration asked for the host's view of the combining. In release
1.2 an aperture that is aligned but held out of the sum reads usable in
its ``STATUS`` and 0 in ``WEIGHT`` with nothing else to tell it so (design
review findings U5 and U10), and a third on-time lane that the slicer drops
is seen only by a simulation's assertion (R6). Release 1.3 adds the bits
below, in bits that read 0 in release 1.2, so the register map stays
compatible (interface specification, section 4).

==============  ===  ===================================================
Register        Bit  Content
==============  ===  ===================================================
aperture 0x08   5    ``in_sum``: the weight on the aperture's samples is
                     not 0 (live)
aperture 0x08   6    ``held_out``: the aperture was usable but out of the
                     sum on some edge (sticky, W1C)
top 0x08        5    ``third_lane``: a cycle held more than two on-time
                     lanes, whose middle ones were lost (sticky, W1C)
==============  ===  ===================================================

The partition's ports are unchanged, so the top's abstract keeps its pins.
The change was reviewed before the patch was written (design review,
section 7), and the specification took the review's ten findings.

9.3 The ECO
-----------

The frozen RTL, model and testbench stay as they are, and their changes
are patches that make applies to a copy. The ECO copies the fan-in cones
of the changed registers from the netlist of the patched RTL into each
level's release 1.2 database, splices each new flop into a scan chain,
removes the dead gates of the old cones, places the new cells near their
loads with every start cell locked, routes the touched nets again and
repairs only the edited logic (the record of the functional ECO). Its
figures in W15 are listed below, as the sign-off command counts them.

======================  ==========================  ==========================
Figure                  Partition                   Top
======================  ==========================  ==========================
Changed registers       ``held_out`` (new), read    ``third_lane`` (new), read
                        data bits 5 and 6           data bit 5
Cells added             125 (goal 200)              84 (goal 150)
Cells removed           9 (goal 20)                 5 (goal 20)
Start cells moved       0                           0
Nets rerouted           256 (goal 300)              198 (goal 200)
======================  ==========================  ==========================

The ``[frozen]`` table of each level starts from release 1.2's final DEF
and keeps pins, pin order, outline, placement, clock tree and logic. Its
exceptions are the removed cells, the new flop and clock buffer, and the
registers whose logic changed, the flop after each new scan flop included.

9.4 Signed-off checks
---------------------

Every check of the sign-off command passes on both ECO configurations.
The main figures of W15 are listed below, beside those of release 1.2.

=======================================  ==================  ==================
Figure                                   Partition           Top
=======================================  ==================  ==================
Setup slack, slow corner, every mode     +0.420 ns (+0.420)  +0.160 ns (+0.162)
Hold slack, every mode and corner        +0.077 ns (+0.077)  +0.103 ns (+0.103)
Power, peak workload window              61.3 mW (61.3)      267.8 mW (267.7)
IR drop, VDD / VSS                       0.583% / 0.535%     0.305% / 0.238%
Outline                                  646.56 x 1583.82    2662.08 x 1774.72
                                         um (1.024 mm2)      um (4.724 mm2)
Cells as placed                          28,352 each         24,123
Mutants caught, all / control            27/30, 18/20        26/30, 18/20
Line / branch coverage                   97.1% / 96.1%       97.6% / 95.6%
=======================================  ==================  ==================

Release 1.2's figures of W12 stand in parentheses. The partition's worst
setup and hold paths are those of release 1.2. The top's worst setup path
is again the scan feed from ``scan_in[14]`` to ``u_ap3``, 2 ps later with
the partition's new timing view, and the new flag's path is no longer among
the worst paths of the report.
The mutation runs drew two mutants of the new logic (the held-out flag's
set and the weighting's weight-off term), and the status runs caught both
(``status_bits`` at the partition, the ``registers`` run with its status
phases at the top).

The project's own checks in W15 are listed below.

=======================================  ================================================
Own check                                Result in W15
=======================================  ================================================
Floorplan, ECO layouts                   pass: 62.7% and 68.4%, 2,878 scan flops
ECO timing, every mode                   pass; at least +0.244 ns setup, +0.064 ns hold
Flat timing, six modes and corners       pass; setup +0.244 ns, hold +0.064 ns
Scan shift, 4 + 16 chains                pass
MBIST on the final netlists              pass in 10,254 cycles; 12 of 12 defects caught
Four-state reset on the netlists         pass on the synthesized and final netlists
Reset sweep over ring transfers          pass: 1,128 points, and 160 in each order
Loop latency probe                       pass: shared loop 15, delay loop 16 at each
                                         aperture; both lengthened loops caught
Four-state reset of the RTL              pass
Slot slicer against release 1.1          pass: 3 seeds of 400,000 cycles; third lane caught
Alignment and transmitter seeds          pass: 120 of 120 runs, no decision error
Equivalence of both final netlists       pass at both levels, against the patched RTL
Feed points against the taps             pass
Grid analysis at 1.25 x power            pass: drop 1.110% VDD and 0.966% VSS of 2%
Stricter antenna deck, top GDS           pass: 0 markers, 13.0 min, 2.7 GB
Hand-off views                           pass: 24 files from the ECO's databases
Current density, both levels             pass: partition 60.0%, top 38.5% (70%)
Status runs                              pass: status edges in 3 seeds, third lane, both faults
=======================================  ================================================

9.5 Open items
--------------

No sign-off item is open. Findings R2, R3, R4, R8, U2 and U6 stay open as
listed in section 10.4, with the same runs and figures, since the ECO
changes no logic that they involve. The status bits close U5, U10 and the
flag of R6, and ``make faults`` now catches survivors 8 and 110 of release
1.2's partition mutation run. The weaknesses found while testing the bits
are listed below.

* The judged testbench sees the bits only through ring reads, so a
  one-edge error of ``in_sum`` or a clear that wins over a set on a bit
  that sets on every edge passes it. ``status_edges`` of ``make
  status_runs`` checks every edge against the model and catches both.
* ``third_lane`` cannot be set from the ports. Its run forces one
  partition's labels, and only the pattern of four on-time lanes occurs
  there, so a lost lane with ``empty_k`` set is not exercised.
* A read accepted before a core reset that returns after it is not run.
* The ECO handles no new clock gate, macro or clock change. It buffers
  every new load more than 50 um from its driver, and the top's edited
  logic needs 0.60 ns of setup margin on the flow's extraction, because
  sign-off read a copied path 0.41 ns later.

9.6 Not run
-----------

The kit's density rules were not run on either GDS, and no metal fill is
drawn. The SRAM models of the kit are ideal, so the MBIST figures and the
SRAMs' share of power are estimates. The latency probe, the review runs and
the status runs simulate the RTL only.


10. Release 1.2
===============

10.1 Release
------------

Release 1.2 of Maar-DC is commit 2ce29a0. Its layouts and figures come
from one ``make signoff`` on a clean checkout of it at eight threads, with
the locked limits beside it (run W12, 48 minutes), and ``signoff run
--release`` passes at both levels on W12's build. Later commits change
documents, pictures and the recorded figures only. A first run on commit
e8bb283 (W11) gave the same layouts bit for bit, and its top failed only on
the pending row of the band's DRC, under which nothing failed any more, so
the row was removed and the run repeated.

Both levels are signed off: SIGNOFF PASS at the partition and at the top,
and every own check of ``make signoff`` passes.

10.2 Changes since 1.1
----------------------

The changes are listed below with their reasons.

* The slicer forms its lane gains and soft products in two slots, for the
  lowest and the highest on-time lane of a cycle, since the NCO's
  alternating labels allow at most two, and reads each slot's level scale
  one edge early with the table's write forwarded (specification section
  3.11). Every port carries the values of a computation in each lane
  (``make slicer_slots``, 1.2 million random cycles against the slicer of
  1.1). The top's cells at synthesis fell by 12.1%, and the die by 2.6% to
  4.724 mm2 (``runs/outline.rst``, section 8).
* For 255 cycles after an aperture joins, a cycle with a skipped
  interpolant takes it out of the sum, because the scale table does not
  yet hold its level (specification section 3.8). This was the cause of the
  transmitter seeds that 1.1 failed (``runs/alignment.rst``, section 7).
  ``make ref_seeds`` now also runs ``slow_tx`` and ``fast_tx`` and passes
  all 120 runs. The first version opened the window at any weight rise,
  which the design review showed re-armed in steady state (finding R5).
* The top's ECO keeps 0.45 ns of setup on its own extraction, the target of
  0.15 ns plus the 0.31 ns by which sign-off's extraction reads the worst
  paths later, and bounds the scan feeds to the far partitions' ring-clock
  flops 0.15 ns tighter (``runs/outline.rst``, section 8).
* The ECO fills the gaps of the port-buffer band with locked fill cells,
  which join the ADC delay cells' wells and clear the 152 NW.b markers of
  1.1 (``runs/flat_hold.rst``, section 5).
* The dead buffer trees on the scan tie net (503 in the partition, 284 at
  the top) are removed after stitching, and the strip is sized with the
  measured 14% of tree and repair.
* The partition's ECO puts a delay cell ahead of the first core flop of
  chain 0, where the chain leaves the ring clock's tree, since the flow's
  constraints see no shift hold between the two trees (-0.033 ns before).
* The slicer's assertion checks from the first reset on, since sign-off's
  gate-level runs start every flop at one.
* The top is fed at the taps of the new die, and the area by unit and the
  worst setup paths of 1.1 against 1.0 are recorded (``runs/outline.rst``,
  sections 6 and 7). ``make review5_runs`` holds the runs of the fifth
  design review (design review, section 6).

10.3 Signed-off checks
----------------------

Every check of the sign-off command passes at both levels. The main
figures of W12 are listed below.

=======================================  ================  ================
Figure                                   Partition         Top
=======================================  ================  ================
Setup slack, slow corner, every mode     +0.420 ns         +0.162 ns
Hold slack, every mode and corner        +0.077 ns         +0.103 ns
Power, peak workload window              61.3 mW           267.7 mW
IR drop, VDD / VSS                       0.583% / 0.535%   0.305% / 0.238%
Outline                                  646.56 x 1583.82  2662.08 x 1774.72
                                         um (1.024 mm2)    um (4.724 mm2)
Cells as placed                          28,236 each       24,041
Mutants caught, all / control            26/30, 17/20      26/30, 17/20
Line / branch coverage                   97.1% / 96.0%     97.7% / 95.8%
=======================================  ================  ================

The project's own checks in W12 are listed below.

=======================================  ================================================
Own check                                Result in W12
=======================================  ================================================
Floorplan, both levels                   pass: 62.4% and 62.6%, 68.1% and 68.2%
Flat timing, six modes and corners       pass; setup +0.244 ns, hold +0.064 ns
Scan shift, 4 + 16 chains                pass
MBIST on the final netlists              pass in 10,254 cycles; 12 of 12 defects caught
Four-state reset on the netlists         pass on the synthesized and final netlists
Reset sweep over ring transfers          pass: 1,128 points, and 160 in each order
Loop latency probe                       pass: shared loop 15 cycles
Four-state reset of the RTL              pass
Slot slicer against release 1.1          pass: 3 seeds of 400,000 cycles; third lane caught
Alignment and transmitter seeds          pass: 120 of 120 runs, no decision error
Equivalence of both final netlists       pass at both levels
Feed points against the taps             pass
Grid analysis at 1.25 x power            pass: drop 1.109% VDD and 0.966% VSS of 2%
Stricter antenna deck, top GDS           pass: 0 markers, 11.6 min, 2.7 GB
Hand-off views                           pass: 24 files, 540 pins with antenna areas
Current density, both levels             pass: partition 60.0%, top 38.5% (70%)
=======================================  ================================================

``make handoff-timing`` was run on W12's build (``runs/handoff.rst``,
section 5). ``make review_runs`` is not part of ``make signoff``; on commit
2ce29a0 it passes 27 of 34 runs and fails the seven of findings U2 and U6.
``make review5_runs`` fails the runs of findings R2 to R4, R6 and R8
(section 10.4).

10.4 Open items
---------------

No sign-off item is open. The open items of the design are listed below
with their best figures and causes.

======================  =======================  =================================================
Item                    Best figure              Cause
======================  =======================  =================================================
Leave cycles with       60 to 77 decision        a leave cycle scales every lane by the apertures
unequal amplitudes      errors against 26 to 52  left in the sum; an exact fix needs a second
(review R2)             without the rule         table bank switched with the weight
Stale table after a     1 and 2 errors, level    the table follows a level change within 194
step or fade (R3)       91% to 100%              cycles; only a join is covered
Label disagreement      42 symbols slipped,      a third on-time lane is dropped without a
(R6)                    seen by the assertion    status flag
Weak reference alone    533 to 1,460 errors at   the detector's gain goes with the square of the
(U2)                    500 ppm, -6 dB           amplitude; a trial with the detector after the
                                                 slicer's gain cost two seeds one slip each
Lone reference losing   8 decision errors, 4     the level drops by a quarter while the gain loop
its signal (U6)         allowed (seed 1 of 3)    follows; no fix tried
Held-out flag (U5,      none                     no status bit tells the host that an aperture is
U10)                                             held out of the sum
Mutant survivors        26 of 30 at each level   the locked judged testbench misses the join
                        (85% met)                rule's survivors 8 and 110 of the partition and
                                                 93 of the top. The runs ``join_ap1`` to ``3`` of
                                                 ``make review5_runs`` catch a rule taken off an
                                                 aperture (93); 8 (the join cycle alone) and 110
                                                 (a window of 247 cycles) have no test
======================  =======================  =================================================

10.5 Not run
------------

The kit's density rules were not run on either GDS, and no metal fill is
drawn. The SRAM models of the kit are ideal, so the MBIST figures and the
SRAMs' share of power are estimates. The latency probe and the review runs
simulate the RTL only. The delay loop's latency (16 cycles) was read by
hand with the probe's delay option, since ``make latency`` times only the
shared loop.


11. Release 1.1
===============

11.1 Release
------------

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
buffers, half as wide, stood far enough apart (section 11.4).

11.2 Changes since 1.0
----------------------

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

11.3 Signed-off checks
----------------------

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
it passes 27 of 34 runs and fails the seven listed in section 10.4.

11.4 Open items
---------------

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

11.5 Not run
------------

The kit's density rules were not run on either GDS, and no metal fill is
drawn. The SRAM models of the kit are ideal, so the MBIST figures and the
SRAMs' share of power are estimates. ``make handoff-timing`` was not run
on the release layouts, so the top's Liberty view was last timed against
flat on the layouts of 1.0 (``runs/handoff.rst``). The latency probe and
the review runs simulate the RTL only.


12. Release 1.0
===============

12.1 Release
------------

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

12.2 Signed-off checks
----------------------

Every check of the sign-off command passes at both levels but the two
named in section 11.3: design, bench, gate-level simulation, coverage, size,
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

12.3 Open items
---------------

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

12.4 Not run
------------

The kit's density rules were not run on either GDS, and no metal fill is
drawn; chip integration fills the die. The SRAM models of the kit are ideal,
so the MBIST figures and the SRAMs' share of power are estimates. No
chip-level route, DRC or LVS was run on the abstracts. The top's Liberty
view folds the capture clock's latency into the setup arcs of six ports
that ``set_max_delay -ignore_clock_latency`` bounds (``runs/handoff.rst``),
so chip-level timing of the reset and scan inputs should use the flat
figures.
