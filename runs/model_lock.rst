.. ===========================================================================
.. model_lock.rst : reference model lock runs and spec revisions
.. ===========================================================================

=====================================
Run M1 to M3: reference model lock
=====================================

1. Set-up
=========

The reference model ran alone with a stimulus of one random PAM4 stream
shaped by a raised-cosine pulse (roll-off 0.5, truncated to plus or minus
10 symbols) at two samples a symbol. The four apertures had integer skews of
0, 8, 20 and 12 samples, fractional delays of 0, 0.2, -0.25 and 0.1 sample,
gains of 1, 0.9, 0.8 and 1, a unit level of 100 LSB and Gaussian noise.
``COARSE`` was written six cycles after reset to match each skew. The
harness and stimulus generator stayed in the build folder and are not part
of the project, so these runs are records, not repeatable tests. Each case
ran 40,000 (M1) or 60,000 cycles (M2, M3).

2. Results
==========

The table below gives the cycles to lock and the decision errors after lock.

============================  ====================  ====================  ====================
Case                          M1 (model adb76d5)    M2 (model f7c433b)    M3 (model 6e684d3)
============================  ====================  ====================  ====================
0 ppm, noise 2 LSB            lost at 1,650         115, 2 errors         115, 0 errors
-500 ppm, noise 2 LSB         lost at 1,100         1,215, 7 errors       1,215, 0 errors
+50 ppm, noise 2 LSB          lost at 1,600         locks, 12 drops       locks, 12 drops
Gains 1/0.7/0.5/0.3, 8 LSB    not run               115, 0 errors         115, 0 errors
0 ppm, noise 20 LSB           not run               never                 1,215, 0 errors
-500 ppm, noise 20 LSB        not run               never                 1,215, 0 errors
============================  ====================  ====================  ====================

At +50 ppm the drops come every 5,000 cycles and each loses one symbol,
which is twice the rate the frequency excess alone needs. The specification
states this in its NCO section.

3. Causes and fixes
===================

M1 lost lock in every case. Three faults of the specification were found:

- The slicer's gain control compared each soft symbol with the target of its
  own decision, which has a stable false point at half scale. Once a weight
  change pulled the combined amplitude below two thirds of nominal, outer
  symbols were sliced as inner, the estimators saw wrong decisions and every
  weight fell to 0. The gain now drives the mean soft magnitude to 64, which
  needs no decisions.
- The estimator assumed a mean squared level of 5 in every block, so normal
  variation of the data dominated its noise figure and the weights swung
  between 255 and 80. It now measures on a fixed count of inner-level
  symbols, and the weight has a floor of 1.
- The tracker filter added its correction in two registers in turn, which
  made two interleaved integrators and double selector steps. The
  correction is now delayed one stage and the fine offset is the only
  integrator.

M2 locked at high signal-to-noise ratio but never at 20 LSB of noise. The
truncated integrator increment added half an LSB of bias a cycle, which
outweighed the detector once the weights fell to about 50, and the NCO ran
off frequency. Isolated outer-level errors came from a gain step of up to
10% a cycle. The increment is now rounded and the gain step is in proportion
to the gain (M3).
