.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

================
Maar-DC runs
================

1. Run table
============

Each row is one run that decided something. Slack is at the slow corner
(slow_1p08V_125C) with 5% derates and 0.25 ns setup uncertainty; before the
clock tree the clocks are ideal. Figures from the flow's own reports are
estimates until sign-off extracts the routed layout.

The runs so far are listed below.

====  =======  ===========  ==========  ==========  ======  =============  ==========  ===  =========================
Run   Commit   Level        Stage       WNS ns      TNS ns  Hold ns        Overflow    DRC  Area
====  =======  ===========  ==========  ==========  ======  =============  ==========  ===  =========================
S1    523b21b  dc_aperture  synthesis   +0.04       0       n/a            n/a         n/a  24,390 cells, 601,634 um2
S1    523b21b  maar_dc      synthesis   +0.07       0       n/a            n/a         n/a  13,225 cells, 171,184 um2
S2    35d83a2  dc_aperture  synthesis   +0.06       0       n/a            n/a         n/a  23,827 cells, 598,447 um2
S3    342b213  dc_aperture  synthesis   +0.02       0       n/a            n/a         n/a  23,376 cells, 596,265 um2
S3    342b213  maar_dc      synthesis   +0.17       0       n/a            n/a         n/a  13,939 cells, 179,124 um2
P1    342b213  dc_aperture  placement   -0.50       -2.00   n/a            n/a         n/a  57.3% of free core
C1    342b213  dc_aperture  clock tree  -0.21       -0.62   +0.10          n/a         n/a  66.4% with SRAMs
P2    4e9ad07  maar_dc      placement   -1.94       -22.24  n/a            n/a         n/a  60.2% of the strip
A     35d83a2  dc_aperture  clock tree  +0.03       0       +0.10          n/a         n/a  677,219 um2
C     35d83a2  dc_aperture  route       +0.123 ext  0       +0.033/+0.018  45 tracks   11   681,438 um2
G     35d83a2  dc_aperture  final       +0.315 ext  0       +0.187/+0.061  22 tracks   0    679,928 um2
H     4d7908a  dc_aperture  placement   -0.36       -1.10   n/a            n/a         n/a  670,205 um2
H     4d7908a  dc_aperture  clock tree  -0.086      -0.172  +0.175/+0.100  n/a         n/a  679,101 um2
H     4d7908a  dc_aperture  final       -0.043 ext  -0.066  +0.201/+0.057  20 tracks   0    680,772 um2
P3    14d5342  maar_dc      placement   +0.35       0       n/a            n/a         n/a  real partition views
R1    705b9af  maar_dc      route       -5.96       -69.73  -0.34          24,697 trk  0    strip 68%
F1    cde1d44  dc_aperture  sign-off    +0.334      0       +0.245/+0.032  n/a         0    27,722 cells, 66.9%
F2    7e81811  dc_aperture  power, IR   n/a         n/a     n/a            n/a         n/a  53.9 mW, drop 0.91%
F3    e88bf0d  dc_aperture  DRC, LVS    n/a         n/a     n/a            n/a         n/a  clean
J     7dc392b  dc_aperture  final       +0.232      0       +0.072 fast    25 edges    0    446,146 um2, 57.0%
R2    7dc392b  maar_dc      global rt.  +0.31       0       +0.052 fast    0           n/a  strip 304 um, 35.2%
R2    7dc392b  maar_dc      final       +0.455 ext  0       +0.101 fast    0           0    die 5.35 mm2
R3    e65d34d  maar_dc      final       +0.472 ext  0       +0.101 fast    0           0    die 5.434 mm2, 36.0%
R3    e65d34d  maar_dc      sign-off    +0.331      0       +0.083         n/a         0    drop 0.556% / 0.305%
FL3   108f4ed  both         flat        +0.278      0       +0.036 shift   n/a         n/a  skew 0.170 ns
W1    5dc24b6  dc_aperture  sign-off    +0.263      0       +0.060         n/a         0    OPEN (mutants), 43.3 mW
R4    94d52b4  maar_dc      sign-off    +0.050      0       +0.082         0           0    edge keep-outs, DRC clean
W2    108f4ed  maar_dc      sign-off    +0.331      0       +0.083         n/a         0    FAIL (crossings, DRC)
W3    94d52b4  maar_dc      sign-off    +0.050      0       +0.082         n/a         0    OPEN (levels), 186.9 mW
K     6a43aea  dc_aperture  final       +0.361 ext  0       +0.114/+0.052  0 beyond    0    1.026 mm2, 62.6%
R5    6a43aea  maar_dc      global rt.  +0.292      0       +0.079 fast    1,053 trk   n/a  strip 68%, attempt 6
R5    3bdbfda  maar_dc      final       +0.416 ext  0       +0.303/+0.103  174 trk     0    4.699 mm2, 68.4%
W4    3bdbfda  dc_aperture  sign-off    n/a         n/a     n/a            n/a         0    FAIL (ir 1.031% VSS), layout groups
W5    528930e  dc_aperture  sign-off    +0.364      0       +0.051         n/a         0    FAIL (electrical: 2 SRAM pins' slew)
W6    3703e56  dc_aperture  sign-off    +0.367      0       +0.051         n/a         0    OPEN (mutants), 61.9 mW, drop 0.601%
W6    3703e56  maar_dc      sign-off    +0.237      0       +0.107         n/a         0    OPEN (levels), 270.5 mW, 0.291%
W7    5470e47  dc_aperture  sign-off    +0.443      0       +0.050         n/a         0    OPEN (mutants), 61.9 mW, 0.602%
W7    5470e47  maar_dc      sign-off    +0.321      0       +0.097         n/a         0    OPEN (levels), 270.2 mW, 0.295%
G1    75e2cbf  dc_aperture  final       +0.278 ext  0       +0.183/+0.064  n/a         0    Metal5 ties, rail 47.5% of limit
A1    ca30035  maar_dc      final       +0.155 ext  0       +0.304/+0.098  n/a         0    die cut to 4.800 mm2, 69.7%
A2    8a28e59  maar_dc      final       +0.208 ext  0       +0.329/+0.105  n/a         0    4.822 mm2, 70.0%
A3    615fa71  maar_dc      final       +0.236 ext  0       +0.148/+0.102  n/a         0    4.848 mm2, 67.1%
W10   cefe094  dc_aperture  sign-off    +0.174      0       +0.066         n/a         0    PASS, --release PASS, 61.2 mW, 0.578%
W10   cefe094  maar_dc      sign-off    +0.063      0       +0.105         n/a         152  FAIL (drc), OPEN (goals), 269.3 mW
E4    62496b7  maar_dc      final       +0.240      0       +0.109         n/a         n/a  ECO margin 0.45 ns, 4.740 mm2, 67.6%
W11   e8bb283  maar_dc      sign-off    +0.162      0       +0.103         n/a         0    FAIL (pending row of the clean DRC)
W12   2ce29a0  dc_aperture  sign-off    +0.420      0       +0.077         n/a         0    PASS, --release, 61.3 mW, 0.583%
W12   2ce29a0  maar_dc      sign-off    +0.162      0       +0.103         n/a         0    PASS, --release, 4.724 mm2, 267.7 mW
X1    0692ef6  dc_aperture  ECO final   +0.244 ext  0       +0.055 shift   n/a         0    ECO: 121 cells added, 9 removed
X1    0692ef6  maar_dc      ECO final   +0.472 ext  0       +0.103         n/a         0    ECO: 75 cells added, 5 removed
W13a  6b865a1  dc_aperture  sign-off    +0.420      0       +0.036 shift   n/a         0    FAIL (bench: FIGURE lines)
W13a  6b865a1  maar_dc      sign-off    n/a         n/a     n/a            n/a         n/a  stopped in DRC; bench, design, lvs
X2    3f59795  dc_aperture  ECO final   +0.244 ext  0       +0.064         n/a         0    hold margin 0.10 ns, 2 delay cells
X2    3f59795  maar_dc      ECO final   +0.472 ext  0       +0.103         n/a         0    ECO: 82 cells added, 5 removed
W13   5655ca3  dc_aperture  sign-off    +0.420      0       +0.077         n/a         0    PASS, 125 cells added, 256 nets
W13   5655ca3  maar_dc      sign-off    +0.144      0       +0.103         n/a         0    PASS, below the +0.15 aim
X3    961c7e3  maar_dc      sign-off    +0.160      0       +0.103         n/a         n/a  ECO setup margin 0.60, slack only
W15   ae7a644  dc_aperture  sign-off    +0.420      0       +0.077         n/a         0    PASS, --release, 125 added, 256 nets
W15   ae7a644  maar_dc      sign-off    +0.160      0       +0.103         n/a         0    PASS, --release, 84 added, 198 nets
PL0   2e25a95  maar_dc      sign-off    +0.160      0       +0.120         n/a         n/a  1.3 sources, buf_1 outputs
PL1   2e25a95  maar_dc      sign-off    +0.544      0       +0.097         n/a         n/a  outputs sized for W15's loads
SP1   fbac2de  both         final       n/a         n/a     n/a            n/a         n/a  spares, 63.9% and 67.5%
O5    f70cb05  maar_dc      final       +0.499 ext  0       +0.098         n/a         n/a  strip 69.0%, die 4.808 mm2
O6    f4451f6  maar_dc      sign-off    +0.181      0       +0.078         n/a         n/a  lane-level RTL, loads read
O6    f4451f6  dc_aperture  sign-off    +0.219      0       +0.054         n/a         n/a  63.6%, 1.053 mm2
O8    de876bf  maar_dc      sign-off    +0.296      0       +0.112         n/a         n/a  flat hold -0.018 ns (shift)
O8    de876bf  dc_aperture  sign-off    +0.363      0       +0.043         n/a         n/a  62.5%, 1.067 mm2
O9    de876bf  maar_dc      sign-off    +0.276      0       +0.140         n/a         n/a  flat hold +0.070 ns, 4.903 mm2
O9    de876bf  dc_aperture  sign-off    +0.363      0       +0.064         n/a         n/a  62.5%, 1.067 mm2
W16   ef95475  dc_aperture  sign-off    +0.363      0       +0.064         n/a         0    OPEN (goals), 63.3 mW, --release FAIL
W16   ef95475  maar_dc      sign-off    +0.276      0       +0.140         n/a         0    OPEN (goals), 275.2 mW, --release FAIL
W17   73f4443  dc_aperture  sign-off    +0.363      0       +0.064         n/a         0    PASS, --release PASS, W16's layout
W17   73f4443  maar_dc      sign-off    +0.276      0       +0.140         n/a         0    PASS, --release PASS, W16's layout
CD2   73f4443  dc_aperture  sign-off    +0.363      0       +0.064         n/a         0    PASS, 63.3 mW, fingers 5.9%
CD2   73f4443  maar_dc      power, ir   n/a         n/a     n/a            n/a         n/a  275.2 mW, fingers 9.5%
M1    10e353e  both         ECO count   n/a         n/a     n/a            n/a         n/a  trial T3+T5: 400 / 65 spare cells, FAIL
M2    10e353e  both         ECO final   +0.342      0       +0.070         n/a         0    small patch, 3 / 5 spares, proved
M3    af243b2  dc_aperture  ECO count   n/a         n/a     n/a            n/a         n/a  load skip: 10 synthesized, 4 hand, PASS
M4    af243b2  dc_aperture  ECO final   +0.342      0       +0.070         n/a         0    4 spares, 13 nets, proved in 106 s
M4    af243b2  maar_dc      ECO final   +0.477      0       +0.133         n/a         0    DEF equal to release 1.4's
MU1   af243b2  dc_aperture  mutants     n/a         n/a     n/a            n/a         n/a  changed modules only: 23 of 30, FAIL
MU2   472962e  dc_aperture  mutants     n/a         n/a     n/a            n/a         n/a  every module: PASS
F1    472962e  both         bench       n/a         n/a     n/a            n/a         n/a  make findings PASS, 3 runs open
RX1   73f4443  both         RTL runs    n/a         n/a     n/a            n/a         n/a  R3, U2, T1 patches for the base revision
RX2   73f4443  both         RTL runs    n/a         n/a     n/a            n/a         n/a  T3 and T5 patch: its runs pass
TR1   738468b  both         bench       n/a         n/a     n/a            n/a         n/a  faded_reference, 48 seeds: 18 vs 15
W18   738468b  dc_aperture  sign-off    n/a         n/a     n/a            n/a         n/a  FAIL: no resynthesized netlist
W19   eed2548  both         sign-off    n/a         n/a     n/a            n/a         n/a  stopped: spare reach of used kinds
W20   0dc955b  dc_aperture  sign-off    +0.363      0       +0.064         n/a         0    PASS, --release PASS, 4 spares, 13 nets
W20   0dc955b  maar_dc      sign-off    +0.276      0       +0.140         n/a         0    PASS, --release PASS, DEF of 1.4
W21   33830a8  dc_aperture  sign-off    n/a         n/a     n/a            n/a         n/a  PASS, first layout of 1.5's sources
W21   33830a8  maar_dc      sign-off    n/a         n/a     n/a            n/a         n/a  FAIL (electrical: one pin, 305.8 fF)
LM1   d838172  maar_dc      final       n/a         n/a     n/a            n/a         n/a  15% margins: inv_2, 1 buffer, PASS
W22   1d41a26  both         sign-off    n/a         n/a     n/a            n/a         n/a  FAIL (clocks: 182 ps slew; bench)
K1    781f377  dc_aperture  sign-off    n/a         n/a     n/a            n/a         n/a  band buffers: clocks, slack PASS
D1    faec090  both         RTL runs    n/a         n/a     n/a            n/a         n/a  gain loop: no error in the gain runs
D2    faec090  both         RTL runs    n/a         n/a     n/a            n/a         n/a  level from au: floor_exit no error
D3a   faec090  both         RTL runs    n/a         n/a     n/a            n/a         n/a  walk traced; NCO detector, not taken
D3b   faec090  both         RTL runs    n/a         n/a     n/a            n/a         n/a  offset return, 0.107 after 70 fades
D4    faec090  both         RTL runs    n/a         n/a     n/a            n/a         n/a  dark step: T1 runs pass
D5    faec090  both         RTL runs    n/a         n/a     n/a            n/a         n/a  strongest handover: T5 runs pass
D6    faec090  both         RTL runs    n/a         n/a     n/a            n/a         n/a  reset entry on edges; first try dropped
R16   781f377  both         bench       n/a         n/a     n/a            n/a         n/a  regression: every target PASS
FD1   781f377  both         bench       n/a         n/a     n/a            n/a         n/a  make findings PASS, 2 runs listed
W23   781f377  dc_aperture  sign-off    n/a         n/a     n/a            n/a         n/a  PASS (+0.387 / +0.081 ns)
W23   781f377  maar_dc      final       n/a         n/a     n/a            n/a         n/a  strip 69.3% (68% +-1), stopped
H1    2774ff0  maar_dc      final       n/a         n/a     n/a            n/a         n/a  hold margin 0.09: strip 68.9%
W24   2774ff0  dc_aperture  sign-off    n/a         n/a     n/a            n/a         n/a  PASS; equal to its RTL
W24   2774ff0  maar_dc      sign-off    n/a         n/a     n/a            n/a         n/a  PASS; own checks: 2 FAIL, stopped
Q1    3bdeb06  maar_dc      equiv       n/a         n/a     n/a            n/a         n/a  half-error product: proved in 41 s
W25   3bdeb06  dc_aperture  sign-off    +0.387      0       +0.081         n/a         0    PASS, --release PASS, 63.9 mW, CD 74.3%
W25   3bdeb06  maar_dc      sign-off    +0.181      0       +0.113         n/a         0    PASS, --release PASS, 277.7 mW
CD1   3bdeb06  dc_aperture  power, ir   n/a         n/a     n/a            n/a         n/a  north-row stacks on W25: CD 52.8%
W26   8c7d104  dc_aperture  sign-off    +0.381      0       +0.063         n/a         0    PASS, 63.9 mW, CD 52.7%
W26   8c7d104  maar_dc      sign-off    -0.003      -0.003  +0.137         n/a         n/a  FAIL slack (mbist_en), stopped
SL1   8c7d104  maar_dc      final       +0.598      0       +0.138         n/a         n/a  wires near target 15% heavier, kept
SL2   8c7d104  maar_dc      final       +0.451      0       +0.137         n/a         n/a  session max transition 0.75 ns
SL3   8c7d104  maar_dc      final       +0.357      0       +0.137         n/a         n/a  setup margin 0.55 ns
W27   7e2dd77  dc_aperture  sign-off    +0.381      0       +0.063         n/a         0    PASS, --release PASS, 63.9 mW, CD 52.7%
W27   7e2dd77  maar_dc      sign-off    +0.598      0       +0.138         n/a         0    PASS, --release PASS, 277.2 mW, CD 60.0%
FD2   7e2dd77  both         bench       n/a         n/a     n/a            n/a         n/a  findings PASS (false_cuts_16 5,151), faults 8/8
RG17  2d43874  both         bench       n/a         n/a     n/a            n/a         n/a  regression: every target PASS
WR1   2d43874  both         RTL runs    n/a         n/a     n/a            n/a         n/a  dark count table of 5.1, three seeds
AS1   2d43874  both         RTL runs    n/a         n/a     n/a            n/a         n/a  alignment 0.087 / 0.096 / 0.137 samples
LY1   2d43874  both         floorplan   n/a         n/a     n/a            n/a         n/a  partition 1.0718 mm2, die 4.926 mm2
LY2   2d43874  maar_dc      final       +0.609      0       +0.122         n/a         n/a  outline in goals; strip 69.2% (68% +-1)
LR3   2d43874  maar_dc      final       +0.521      0       +0.123         n/a         n/a  failing paths alone: strip 68.7%
W28   6ebd644  dc_aperture  sign-off    +0.409      0       +0.075         n/a         0    FAIL mutants 25/30 (survivor 14)
W28   6ebd644  maar_dc      sign-off    +0.712      0       +0.127         n/a         0    FAIL levels only; stopped
W29   f40ed6a  both         sign-off    n/a         n/a     n/a            n/a         n/a  FAIL bench (a FIGURE line); stopped
W30   026c0c8  dc_aperture  sign-off    +0.409      0       +0.075         n/a         0    PASS, --release PASS, 63.1 mW, CD 56.4%
W30   026c0c8  maar_dc      sign-off    +0.712      0       +0.127         n/a         0    PASS, --release PASS, 274.5 mW, CD 59.0%
FD3   026c0c8  both         bench       n/a         n/a     n/a            n/a         n/a  findings PASS (false_cuts_16 7,942), faults 8/8
LY3   968fb61  both         global rt.  n/a         n/a     n/a            79, 1 past  n/a  12-bit light: route refused
LY4   e5d64b9  dc_aperture  floorplan   n/a         n/a     n/a            12          n/a  6-bit light: partition 64.3%
LY5   e5d64b9  dc_aperture  final       n/a         n/a     n/a            47          n/a  one interpolant: 64.0% (63% +-1)
LY6   e5d64b9  dc_aperture  final       n/a         n/a     n/a            49          n/a  no port register: outline 64.1%
LY7   e5d64b9  both         final       n/a         n/a     n/a            47          n/a  larger miss: 63.5%, strip 68.7%
SO1   e5d64b9  dc_aperture  sign-off    +0.311      0       +0.076         n/a         0    groups of slack and layout PASS
SO1   e5d64b9  maar_dc      sign-off    +0.465      0       +0.139         n/a         0    groups of slack and layout PASS
RG18  aadc9b5  both         bench       n/a         n/a     n/a            n/a         n/a  regression: all pass but 2 misses
LT1   aadc9b5  both         RTL runs    n/a         n/a     n/a            n/a         n/a  light table of 5.1, three seeds
W31   aadc9b5  dc_aperture  sign-off    +0.311      0       +0.076         n/a         0    FAIL mutants 25/30 (15 in light)
W31   aadc9b5  maar_dc      sign-off    +0.465      0       +0.139         n/a         0    FAIL levels only; own checks PASS
W32   a63e798  both         sign-off    n/a         n/a     n/a            n/a         n/a  FAIL design (bench inside); stopped
W33   4ae984d  dc_aperture  sign-off    +0.311      0       +0.076         n/a         0    PASS, --release PASS, 64.0 mW, CD 46.8%
W33   4ae984d  maar_dc      sign-off    +0.465      0       +0.139         n/a         0    PASS, --release PASS, 278.2 mW, CD 59.7%
FD4   4ae984d  both         bench       n/a         n/a     n/a            n/a         n/a  findings PASS (false_cuts_16 5,238), faults 8/8
DS1   c280884  both         RTL runs    n/a         n/a     n/a            n/a         n/a  140 runs, 0 errors (30 of 131 on 1.8)
RG19  5fd2f5f  both         bench       n/a         n/a     n/a            n/a         n/a  regression: 244 of 255 pass, 11 as on 1.8
LY8   c280884  both         final       +0.642      0       +0.142         11          n/a  partition 660.48 x 1614.06 um
SO2   c280884  dc_aperture  sign-off    +0.304      0       +0.066         n/a         0    groups of slack and layout PASS
SO2   c280884  maar_dc      sign-off    +0.642      0       +0.142         n/a         0    groups of slack and layout PASS
FL3   c280884  both         flat        +0.308      0       +0.052         n/a         n/a  hold aim of +0.05 ns met
W34   0fd2e33  dc_aperture  sign-off    +0.304      0       +0.066         n/a         0    PASS, --release PASS, 64.1 mW, CD 59.6%
W34   0fd2e33  maar_dc      sign-off    +0.642      0       +0.142         n/a         0    PASS, --release PASS, 278.5 mW, CD 61.0%
FD5   0fd2e33  both         bench       n/a         n/a     n/a            n/a         n/a  findings PASS (false_cuts_16 5,238), faults 9/9
KD1   4b4cab3  maar_dc      kit deck    n/a         n/a     n/a            n/a         0    TopMetal2 table, flat: no TM2.bR marker
WS1   4b4cab3  maar_dc      own check   n/a         n/a     n/a            n/a         8    wide_space: 8 markers of TM2.bR
BS1   4b4cab3  maar_dc      final       +0.593      0       +0.129 fast    8 edges     0    buses 5 um apart by pitch; strip 66.6%
BS2   4b4cab3  maar_dc      final       +0.582      0       +0.116 fast    n/a         0    15.25 um buses; strip 69.1%
BS3   4b4cab3  maar_dc      final       +0.572      0       +0.128 fast    n/a         0    BS1, failing-path repairs; strip 69.8%
BS4   4b4cab3  both         final       n/a         n/a     n/a            n/a         n/a  BS1, outline by its growth; strip 69.6%
LY9   d0161ec  both         final       +0.608      0       +0.120 fast    11 edges    0    buses set apart after routing; 68.1%
KD2   d0161ec  maar_dc      kit deck    n/a         n/a     n/a            n/a         0    TopMetal1, TopVia2, TopMetal2: clean
W35   da2b0ff  dc_aperture  sign-off    +0.304      0       +0.066         n/a         0    PASS, --release PASS, 64.1 mW, CD 59.6%
W35   da2b0ff  maar_dc      sign-off    +0.642      0       +0.142         n/a         0    PASS, --release PASS, 278.5 mW, CD 66.1%
LY10  8eb0392  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  clarity by division: 65.6%
LY11  8eb0392  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  count near thresholds: 64.6%
LY12  8eb0392  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  two logarithms: 64.9%
LY13  8eb0392  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  one sum, light from levels: 64.1%
LY14  8eb0392  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  light, spread sent: 64.3%
LY15  8eb0392  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  LY14, synthesis seed 2: 64.5%
LY16  8eb0392  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  LY14 at medium: 64.9%
LY17  8eb0392  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  divider's shifted copy gone: 64.0%
LY18  66cf693  dc_aperture  final       n/a         n/a     n/a            n/a         n/a  divisor on operand edge: 63.4%
LY19  6e031f8  both         global rt.  n/a         n/a     n/a            88, 1 past  n/a  48 wires to the top: refused
LY20  f0309e5  dc_aperture  final       +0.393      0       +0.072         n/a         n/a  clarity sent: 63.2% / 63.5%
LY20  f0309e5  maar_dc      final       +0.453      0       +0.125         71 edges    n/a  strip 67.9% / 68.2%
MU3   f0309e5  both         mutants     n/a         n/a     n/a            n/a         n/a  bars met; top survivor 13 new
LT2   958b6ca  both         RTL runs    n/a         n/a     n/a            n/a         n/a  table of 5.1, three seeds
FD6   9191485  both         bench       n/a         n/a     n/a            n/a         n/a  findings PASS (false_cuts_16 5,238), faults 10/10
W36   9191485  dc_aperture  sign-off    +0.378      0       +0.074         n/a         0    PASS
W36   9191485  maar_dc      sign-off    n/a         n/a     n/a            n/a         n/a  FAIL electrical (port buffer); stopped
W37   1596519  dc_aperture  sign-off    +0.378      0       +0.074         n/a         0    PASS, 63.7 mW, CD 65.3%
W37   1596519  maar_dc      sign-off    +0.726      0       +0.110         n/a         0    PASS; FAIL tap_sources
W38   be96784  dc_aperture  sign-off    +0.378      0       +0.074         n/a         0    PASS, --release PASS, 63.7 mW, CD 65.3%
W38   be96784  maar_dc      sign-off    +0.726      0       +0.110         n/a         0    PASS, --release PASS, 277.0 mW, CD 61.7%
====  =======  ===========  ==========  ==========  ======  =============  ==========  ===  =========================

A1 and A2 ran on the commit named with the outline settings of their row
not yet committed (outline record, section 5). W8 and W9, ``make signoff``
on clean checkouts of 98236d2 and 8b28c0b, were stopped during the top's
run: W8's partition missed the mutant bar by one, and W9's partition met
it but failed on the pending row that W10 removes. W10 is the release run
of 1.1; its layouts are those of W8, W9 and A3, bit for bit. Hold is given at the slow
and fast corners. "ext" marks slack timed on
extracted wires; the overflow column gives the global router's overflowing
tracks, all on edges that still had free tracks. Runs A to H took the
partition through routing while its flow was being written: A, C and G ran
on the RTL of commit 35d83a2, and H on the committed flow of 4d7908a. H's
final miss is on the aperture strap's paths (see ``partition_route.rst``).
Area includes the three SRAMs (265,445 um2) at the partition. F1 is the
sign-off command's own timing of the routed partition (``--only`` layout,
timing and electrical groups, in the CI run of a clean checkout), with
extracted parasitics at every corner; its hold figures are at the slow
and fast corners. R1 is the top's first route, flow mode at the slow corner
only: global routing overflowed and the detours of the MBIST controller's
address paths miss by up to 5.96 ns (see ``top_route.rst``). F2 is the
sign-off command's structure, crossing, parasitics, power and IR checks on
the routed partition: 53.9 mW on the workload run at the typical corner,
and a static drop of 0.50% on VDD and 0.91% on VSS, fed only at the
north ends of the TopMetal1 straps. F3 is the sign-off command's DRC and
LVS of the partition's GDS: both clean, with the SRAMs compared at their
pins and the density rules not checked. The top's
synthesis holds the partition as a black box. P2 rests on a provisional
partition abstract and timing model, so its figures are estimates.

K and R5 are both levels at the specification's 63% and 68% (record
``outline.rst``): R5's global-route row is the sixth of its attempts, and
its final row the kept layout with the diodes at the partitions' outputs.

W4 was the partition's layout groups on K: its sign-off drop reached
1.031% on VSS in the south row, whose rail gets no via stacks on the die
edge, so that row was taken out (0.601% in W5 and W6). W5 was a whole run
of both levels on commit 528930e: the partition failed only its electrical
check, on the slew of two SRAM pins that the ECO's repair skipped while
slack was met, and the top's run was stopped in its DRC to make room for
W6. W6 was ``make signoff`` on a clean checkout of commit 3703e56: both
levels open only on the partition's mutants, but the current-density
script read 79% on W5's partition, in the supply finger of the buffer that
clocks an SRAM's four clock pins, and W6 has the same buffer, so W6 was
stopped in its own checks. W7 is the
release's ``make signoff`` on a clean checkout of commit 5470e47, with a
buffer for each SRAM clock pin (``signoff_excerpts.rst``, section 7).

J is the partition on the wider outline of the taller strip. R2 and R3 are
the top on it: R2 with the taller strip, the lighter mesh and the MBIST box,
R3 with the ADC port buffers in a band under the partitions and the margin
grid that brought the top's sign-off drop under its share. FL3 is the flat
script in every mode and corner; its worst hold is in shift at the fast
corner. W1 is the partition's whole sign-off run, recorded in
``signoff.csv``; its hold is the worst over every mode and corner. R4 keeps
the top's wiring clear of the partitions' edge via stacks, which W2's DRC
found. W3 is the top's whole run on R4, open only on levels. FL3
comes from the CI run of a clean checkout of commit 108f4ed, the others
from the flow's build of the commit named.

X1 and X2 are the functional ECO of release 1.3 on the release 1.2
databases, ``make eco`` in the main build, timed on the flow's extraction;
W13a is the sign-off command on both ECO configurations at once, whose top
run was stopped during its DRC. W13 is the first release run of 1.3, X3
the sign-off command's timing of the top after the setup margin was
raised, and W15 the release run (``eco.rst``).

PL0 and PL1 sized the partition's output drivers on release 1.3's
sources (``port_loads.rst``), and SP1 placed the spare groups
(``spares.rst``). O1 to O9 are release 1.4's layouts that set its outline
and margins (outline record, section 9); their sign-off rows are the
slack and electrical checks alone on the main build, and O7 and O8 ran on
de876bf's sources with only the settings of their row. W16 is release
1.4's ``make signoff`` on a clean checkout of ef95475 (59 minutes at eight
threads): both levels open only on their die-area goals, every own check
passing, and ``--release`` failing on those goals; its layouts are O9's
bit for bit. W17 is ``make signoff`` on a clean checkout of 73f4443, which holds
ef95475's design and flow with the outline goals of release 1.4 (54
minutes): SIGNOFF PASS at both levels, every own check passing and
``--release`` passing on both; its layouts and figures are W16's.

M1 to M4, MU1 and MU2 are the runs of the metal-only ECO
(``eco_metal.rst``). F1 is ``make findings``, the bench runs of the
review findings on the release and the patched sources. RX1 and RX2 ran
the patches of ``eco/next`` on the RTL of release 1.4: RX1 the attempts
for R3, U2 and T1 with the review runs, RX2 the weight cut of the
reference and the handover with the findings' runs.

W21 is ``make signoff`` on a clean checkout of 33830a8, the first layout
of release 1.5's sources, at six threads: the top failed its electrical
group on one pin. LM1 (named C1 in the message of commit d838172) is the top's final repair with 15% load and slew
margins on W21's routed top, with the electrical and slack groups of the
sign-off command. W22 is ``make signoff`` on a scratch commit of the
mended sources, not kept, whose bench did not yet match the RTL: the
partition failed its clocks group, and every group that runs the bench
failed at both levels. K1 is W22's partition laid out again
from the clock tree with the buffers of the fenced bands kept in them,
with the clocks, slack and electrical groups. D1 to D6 are the probe
runs of the six defects of release 1.5 on the RTL and model, whose
mends are commit faec090: D3a traced
the tracker walk and tried a decision-directed NCO detector, which was
not taken, and D3b is the mend. R16 is the regression on the mended
tree: the sign-off command's lock, design and bench groups, ``make
findings``, ``ref_seeds``, the review runs, ``status_runs`` and ``make
faults``. FD1 is ``make findings`` on that tree. W23 is ``make signoff``
on a clean checkout of 781f377: the partition signed off, and the top's
final layout filled 69.3% of the strip, so the run was stopped during the
top's sign-off. H1 is the top's final step on W23's routed top with a
hold margin of 0.09 ns, at eight threads. W24 is ``make signoff`` on a
clean checkout of 2774ff0: both levels signed off, and of the own checks
``slicer_slots`` failed (its per-lane reference still took release 1.5's
gain loop) and the top's equivalence was not decided, so the run was
stopped. Q1 is ``make all`` and ``make equiv-maar_dc`` with the gain
product formed from half the error. W25 is ``make signoff`` on a clean
checkout of 3bdeb06: both levels signed off, and the partition's current
density failed the own check. CD1 is the grid of W25's routed partition
with the north rows' stacks added in a scratch session, solved as the
sign-off run solves it. W26 is ``make signoff`` on a clean checkout of
8c7d104: the partition signed off, the top missed setup by 2.5 ps, and
the run was stopped during the top's sign-off. SL1 to SL3 are the top's
final step on CI's routed top of 8c7d104 (the same layout as W26's) with
three changes, each with the sign-off command's slack and electrical
groups. W27 is release 1.6's ``make signoff`` on a clean checkout of
7e2dd77 (``release16.rst``). FD2 is ``make findings`` and ``make
faults`` on W27's checkout; ``false_cuts_16`` makes 5,151 decision errors
on the tree there and on a clean checkout of 781f377, where R16's record
gave 3,340.

RG17 is the regression targets (``make ref_seeds``, ``review_runs``,
``review5_runs``, ``review8_runs``, ``status_runs``, ``slicer_slots``,
``reset_sweep`` and ``faults``) on the mended sources of 2d43874 with
the new bench runs before their commit, and the reference-rule runs of
``make findings`` (``faded_reference``, ``dark_reference``,
``floor_handover``, ``join_handover``, ``unjoined_handover``,
``floor_exit``, ``tracker_walk`` and kin) on seeds 1 to 3 with the
bench's amended rule check: every run passes, and ``tracker_walk`` ends
at -0.012, -0.028 and -0.021 samples after 70 fades. WR1 and AS1 are the measurement runs ``weak_reference_alone`` and
``alignment_spread`` on the mended RTL and model of 2d43874 (the bench of
that work, before its commit). LY1 is ``make all`` on those sources with
release 1.6's flow; LY2 seeks the outlines within the die-area goals (the
flow of 45b0f95 without its placement change), and LR1 to LR3 rerun the
top from placement on LY2's database (``release17.rst``). W28 is ``make
signoff`` on a clean checkout of 6ebd644: the partition failed its mutant
run, the top only its check of the partition, and the run was stopped in
the own checks. W29 is ``make signoff`` on a clean checkout of f40ed6a:
the bench group failed at both levels on a line of ``range_reference``
that printed text as a figure, and the run was stopped. W30 is release
1.7's ``make signoff`` on a clean checkout of 026c0c8, and FD3 ``make
findings`` and ``make faults`` on a clean checkout of the same commit.

LY3 to LY7 are ``make all`` on the mended sources of release 1.8 as
their light and the outline search changed (LY4 to LY6 ran on the
working tree before commit e5d64b9, which holds LY7), and SO1 the
sign-off command's slack, layout and logic groups on LY7's layouts.
RG18 is the regression of the bench on the mended sources and LT1 the
measurement runs of specification 5.1 (``release18.rst``). W31 and W32
are ``make signoff`` on clean checkouts of aadc9b5 and a63e798; W33 is
release 1.8's ``make signoff`` on a clean checkout of 4ae984d, and FD4
``make findings`` and ``make faults`` on a clean checkout of the same
commit.

DS1 is the sweep of ``weak_reference_noise`` over noises of 8 to 18 on
release 1.8 and on the mended sources, RG19 the regression of the bench
on the mended sources with the bench before its commit 5fd2f5f, LY8
``make all`` on the mended sources, SO2 the sign-off command's slack and
layout groups on LY8's layouts and FL3 ``make flat`` on them
(``release19.rst``). W34 is release 1.9's ``make signoff`` on a clean
checkout of 0fd2e33, and FD5 ``make findings`` and ``make faults`` on a
clean checkout of the same commit.

KD1 is the kit's DRC deck with its TopMetal2 table on release 1.9's top,
and WS1 the project's check of the rule TM2.bR on the same GDS. BS1 to
BS4 are ``make all`` on the working tree with the TopMetal2 buses drawn
apart in the grid script, or with the flow changed behind it; their
slack and hold are the flow's own final estimates, and the "DRC" column
of KD1, WS1 and KD2 counts the markers of the rules named. LY9 is ``make
all`` on the tree with the buses set apart on the routed layout, whose
final DEF matches W34's but for the buses and their vias, and KD2 the
kit's deck on LY9's top (``release110.rst``). W35 is release 1.10's
``make signoff`` on a clean checkout of da2b0ff.

LY10 to LY18 laid out forms of release 1.11's clarity measure, LY11 to
LY17 on the working tree after 8eb0392; their "Area" column gives the
partition's utilization at the end (``release111.rst``). LY19 and LY20
are ``make all`` with the clarity formed at the top (on a working tree
whose partition 6e031f8 holds) and in the partition,
whose "Overflow" counts gcell edges over their adjusted capacity. MU3 is
the sign-off command's mutant check alone on both levels of LY20's tree,
LT2 the review build's measurement runs behind specification 5.1, and
FD6 ``make findings`` and ``make faults`` on a clean checkout of
9191485. W36 to W38 are ``make signoff`` on clean checkouts: W36's top
failed the electrical check on the port buffer of ``ring_rst_n`` and was
stopped, W37's own check ``tap_sources`` failed on the sign-off's supply
points, and W38 is release 1.11's run.

2. Records
==========

- ``model_lock.rst``: runs M1 to M3 of the reference model, which changed
  the gain control, estimator, tracker filter and loop integrator.
- ``sizing.rst``: lane count, cell counts and outline from S1 to S3.
- ``partition_route.rst``: runs A to H, the partition's clock tree, routing
  and first sign-off of its layout.
- ``bench.rst``: the testbench against the RTL, and the NCO drop at zero
  offset.
- ``top_route.rst``: the top's placement on the partition's views and its
  first route, and the flat clock figures (run FL1).
- ``top_route2.rst``: the cause of the first route's overflow, the taller
  strip, the port-buffer band and the top's grid (runs J, R2, R3, FL2).
- ``signoff_excerpts.rst``: short excerpts of the sign-off command's
  reports, the whole runs W1 and W2 included.
- ``eco_metal.rst``: the metal-only ECO on the spare cells, its runs M1
  to M4, MU1 and MU2, and release 1.5's ECO.
- ``eco.rst``: the functional ECO of release 1.3 (runs X1, X2, W13a and
  the release run W13).
- ``release16.rst``: the layout and defect runs of release 1.6 (runs W21,
  LM1, W22, K1, W23, H1, W24, Q1, D3a, D3b, D6, W25, CD1, W26 and SL1 to
  SL3).
- ``release17.rst``: the defect, measurement and layout runs of release
  1.7 (runs FD3, WR1, AS1, LY1, LY2, LR1 to LR3 and W28 to W30).
- ``release18.rst``: the defect, measurement and layout runs of release
  1.8 (runs FD4, RG18, LT1, LY3 to LY7, SO1 and W31 to W33).
- ``release19.rst``: the sweep, defect and layout runs of release 1.9
  (runs DS1, RG19, FD5, LY8, SO2, FL3 and W34).
- ``release110.rst``: the bus spacing runs of release 1.10 (runs KD1,
  WS1, BS1 to BS4, LY9, KD2 and W35).
- ``release111.rst``: the clarity, area and layout runs of release 1.11
  (runs LY10 to LY20, MU3, LT2, FD6 and W36 to W38).
