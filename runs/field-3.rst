field-3: the cause of the field_fast miss, and the timing loop's tracking gains
===============================================================================

The miss of ``field_fast`` is plain loop noise. The segment-sync detector's error carries the noise of
the data symbols around each segment sync, and both antennas of a receiver see the same data, so both
of its timing loops make the same excursion and the combined output keeps it. In receiver 1's field 3
that excursion reaches +0.19 to +0.20 symbol in segments 231 and 232, where the two blocks that fail
lie. No segment sync, alignment, window or sample skip takes part in it. The rate's sign does not
matter. The same draws run 200 ppm slow fail on the same two blocks, and ``field_slow`` passes because
its seed gives other data.

What was run
------------

Everything ran on commits f7e9960 to f331e99 of this branch, with rtl/ and tb/ as in release 1.1. The
bench with the loop probe was built into ``build/field-probe`` and the field runs were made with::

  make field-runs FIELD_DIR=build/field-probe FIELD_CASES=build/field/cases \
    FIELD_PROBES=tests/field/loop_probe.sv FIELD_JOBS=5 FIELD_ARGS=+dump_field=3
  make field-run-field_fast.flip ...        # and .quiet, .seed1202, field_slow.seed1101, same settings
  python3 scripts/field_probe.py build/field-probe/field_fast.log --run field_fast \
    --cases build/field/cases --segments 226:236 --blocks
  python3 tests/field/gain_offsets.py --jobs 4      # builds build/field-gain, runs the pairs

The three base cases, generated again, match release 1.1's byte for byte, and the probed runs give
release 1.1's summary figures to the last digit (``field_fast`` 0.481 and 0.454 at symbols 192000 and
192256 of receiver 1's field 3, ``field_slow`` and ``field_dead`` pass). Redone off line from the dump,
the bench's waveform fit gives the same worst block in every run (0.481 in ``field_fast``). The runs
``field_fast.flip``, ``field_fast.quiet``, ``field_fast.seed1202`` and ``field_slow.seed1101`` and the
gain runs came from a build of the probe that did not yet log lone carries. Each run took 250 to 360 s
of CPU on a shared machine.

Receiver 1 around the failing blocks
------------------------------------

Per labelled segment of field 3 (``scripts/field_probe.py``): the mean detector error of the segment's
two errors, the integrator against the nominal step 0xAAAAAB, the step against the stream's true rate
and the segment's mean timing error, all for branch 2, and the mean timing error of branch 3. Block
192000 starts at segment 230.8, and block 192256 ends at 231.4.

.. list-table:: ``field_fast`` (+200 ppm), receiver 1, field 3
   :header-rows: 1

   * - segment
     - error (b2)
     - integrator (b2)
     - step (b2, ppm)
     - timing b2, b3 (symbol)
   * - 228
     - -414
     - +1,660
     - -8
     - -0.013, +0.019
   * - 229
     - -50
     - +1,636
     - -85
     - +0.026, +0.045
   * - 230
     - -184
     - +1,544
     - -146
     - +0.121, +0.139
   * - 231
     - +865
     - +1,976
     - -22
     - +0.190, +0.200
   * - 232
     - +1,072
     - +2,513
     - +29
     - +0.186, +0.177
   * - 233
     - +916
     - +2,971
     - +134
     - +0.118, +0.093
   * - 234
     - +536
     - +3,239
     - +137
     - +0.006, -0.026
   * - 235
     - -573
     - +2,953
     - +39
     - -0.067, -0.097

.. list-table:: ``field_slow`` (-200 ppm), receiver 1, the same segments of field 3
   :header-rows: 1

   * - segment
     - error (b2)
     - integrator (b2)
     - step (b2, ppm)
     - timing b2, b3 (symbol)
   * - 228
     - -95
     - -2,330
     - +12
     - -0.003, +0.013
   * - 229
     - -504
     - -2,582
     - -91
     - +0.029, +0.029
   * - 230
     - +376
     - -2,394
     - +11
     - +0.063, +0.046
   * - 231
     - +400
     - -2,193
     - -25
     - +0.068, +0.046
   * - 232
     - +952
     - -1,716
     - +96
     - +0.039, +0.027
   * - 233
     - +278
     - -1,577
     - +137
     - -0.058, -0.049
   * - 234
     - -964
     - -2,059
     - -21
     - -0.106, -0.095
   * - 235
     - -1,094
     - -2,605
     - -95
     - -0.058, -0.063

The integrator holds 2,237 units above the nominal step at +200 ppm and as many below it at -200 ppm.
In both runs it swings by 1,000 to 1,700 units over a few segments, that is by 60 to 140 ppm of step,
which is the loop following its detector's noise.

The evidence
------------

In field 3 of every run the only events are the field sync's own alignment in segment 0 and the
sample skips. Every window after the first alignment found its peak at lag 256, the correlators locked
on the third field sync and stayed locked, the loops stayed closed and active, and no error was dropped
by a load. A sample skip comes with nearly every segment at either end of the range: 940 runs of three
carrying inputs a branch at +200 ppm and 942 lone carries at -200 ppm, in calm segments as in the
excursion.

The excursions follow the transmitted data. Over field 3 the segment means of the two branches of one
receiver correlate at +0.97 (+0.98 in ``field_slow``), those of branches of different receivers at
-0.08 to -0.03. Against ``field_fast`` itself, branch by branch:

.. list-table:: Variants of ``field_fast``, field 3 (``model/gen_cases.py --field-variant``)
   :header-rows: 1

   * - run
     - what changes
     - correlation of the segment means with ``field_fast``
     - rms and worst segment mean, branches 2 and 3 (symbol)
     - worst block rx0, rx1
     - verdict
   * - ``field_fast``
     - nothing
     - 1
     - 0.055 and 0.059, 0.200
     - 0.408, 0.481 (192000)
     - fail, 2 blocks
   * - ``field_fast.flip``
     - transmitter 200 ppm slow, every draw as in ``field_fast``
     - +0.98 to +0.99
     - 0.056 and 0.059, 0.199
     - 0.423, 0.495 (192000)
     - fail, the same 2 blocks
   * - ``field_fast.quiet``
     - 60 dB at every antenna, the same draws
     - +0.99 to +1.00
     - 0.054 and 0.059, 0.208
     - 0.404, 0.483 (192000)
     - fail, the same 2 blocks
   * - ``field_fast.seed1202``
     - ``field_slow``'s seed
     - -0.11 to -0.06
     - 0.063 and 0.066, 0.176
     - 0.432, 0.444
     - pass
   * - ``field_slow.seed1101``
     - ``field_slow`` with ``field_fast``'s seed (other data, since the draws differ in number)
     - n/a
     - 0.062 and 0.059, 0.183
     - 0.437, 0.397
     - pass

At 60 dB the excursion and the failing blocks stay as they were, so the jitter is the detector's data
noise and not the antennas' noise. The run 200 ppm slow repeats them, so neither the sign of the
offset nor the skips at the fast end cause them (the slow run has no runs of three).

The block residual rises with the block's timing error. Over the 1,017 blocks of receiver 1's field 3
it correlates at +0.43 with the magnitude of the combined timing error (the mean of branches 2 and 3 at
the weights of 0.5), at +0.04 with the difference between the branches and at +0.06 with the spread of
the timing inside the block:

.. list-table:: Block residual against the block's timing error, receiver 1, field 3
   :header-rows: 1

   * - timing error (symbol)
     - ``field_fast``: blocks, mean, largest
     - ``field_slow``: blocks, mean, largest
   * - 0 to 0.05
     - 619, 0.230, 0.329
     - 601, 0.230, 0.332
   * - 0.05 to 0.10
     - 312, 0.244, 0.399
     - 306, 0.245, 0.381
   * - 0.10 to 0.15
     - 77, 0.273, 0.357
     - 98, 0.275, 0.364
   * - 0.15 to 0.20
     - 9, 0.367, 0.481
     - 12, 0.301, 0.370

Both runs show the same rise, and both have an excursion to about 0.18 symbol. The two runs differ
only in the blocks that their excursions fall on: blocks 192000 and 192256 of ``field_fast`` lie at
+0.180 and +0.192 and miss, while the other seven blocks of that bin stay between 0.35 and 0.38. The
miss is therefore a tail of the jitter that the specified gains give at 32 units (0.048 to 0.061
symbol rms over field 3, segment means up to 0.20), and +200 ppm misses while -200 ppm passes by its
data alone.

The levels of the specification
-------------------------------

``field_fast.low`` (28 units per level unit) passes, with the same excursion smaller (+0.145 and +0.160
at the two blocks, residuals 0.410 and 0.379). ``field_fast.high`` (48 units) fails with 101 errors,
and not only by timing. Its excursion reaches +0.27 symbol at block 192000 (0.735), but below 0.05
symbol of timing error its blocks already have a mean residual of 0.333 against 0.230 at 32 units, and
0.5% of its input codes sit at the rails of the 10-bit input. The count of those codes in a block
correlates with the block's residual at only +0.26, so what raises the residual at this level is not
settled by this run.

Tracking gains
--------------

``tests/field/gain_offsets.py`` copies rtl/ into ``build/field-gain/rtl``, adds plusarg offsets to
``gain_p`` and ``gain_i`` at the timing loop's filter (saturating at 15) and builds the bench once for
every pair. The offsets hold from reset and no gear is used, so pull-in takes up to 26 segments and
peaks near half a symbol, and the summary fails every pair on it. Only field 3 is read here. The table gives,
for ``field_fast``, the rms and the worst of the segment means over field 3 across the four branches,
and each receiver's worst block.

.. list-table:: Field 3 with offsets on the filter's shifts (run field-3, ``build/field-gain``)
   :header-rows: 1

   * - P, I
     - level
     - rms of the segment means (symbol)
     - worst segment mean
     - worst block rx0, rx1
     - bench
   * - 0, 0
     - 32
     - 0.048 to 0.059
     - 0.200
     - 0.408, 0.481
     - 2 errors
   * - 1, 2
     - 32
     - 0.036 to 0.039
     - 0.133
     - 0.398, 0.354
     - pass
   * - 1, 3
     - 32
     - 0.030 to 0.036
     - 0.114
     - 0.403, 0.343
     - pass
   * - 2, 4 and 2, 5
     - 32
     - 0.024 to 0.027, branch 2 0.106
     - 0.066, branch 2 0.471
     - 0.430, none
     - 675 errors
   * - 0, 0
     - 48
     - 0.064 to 0.077
     - 0.254
     - 0.670, 0.735
     - 101 errors
   * - 1, 2
     - 48
     - 0.045 to 0.052
     - 0.187
     - 0.658, 0.552
     - 66 errors
   * - 1, 3
     - 48
     - 0.041 to 0.049
     - 0.173
     - 0.660, 0.555
     - 63 errors
   * - 2, 4 and 2, 5
     - 48
     - 0.032 to 0.037
     - 0.109
     - 0.656, 0.556
     - 53 errors
   * - 1, 3 (``field_slow``)
     - 32
     - 0.034 to 0.037
     - 0.121
     - 0.356, 0.381
     - pass

The pairs (2, 4) and (2, 5) gave identical logs, because ``gain_i`` is 11 and saturates at 15 either
way. At (2, 4) and 32 units the loops drifted by up to 49 symbols before they pulled in (field 2's
windows at lags 207 to 231), and branch 2 was realigned by 40 symbols at field 3's sync, so receiver 1
has no field 3 and branch 2's figures are those of a pull-in. At 48 units the worst blocks stay at
0.55 to 0.66 whatever the gains, which is the higher residual of that level and not the loop.

We recommend (P, I) = (1, 3) for tracking. At 32 units it lowers the jitter by about 40% and the worst
segment mean from 0.20 to 0.11 symbol, and both ``field_fast`` and ``field_slow`` pass with it. It
halves K1 and divides K2 by 8, which gives about 0.17 radian a segment and a damping factor of 0.65 at
32 units (0.61 at 28, 0.80 at 48), where (1, 2) stays at 0.46. (2, 4) would lower the jitter further,
but it leaves the loop too slow to follow the drift without a gear, and (2, 5) does not exist with a
4-bit shift. With these offsets the loop needs a gear, pulling in at the reset gains and tracking with
the offsets.

Not checked
-----------

The offsets were tried only from reset, so a gear and its switch-over were not run. Pull-in is not
judged at these gains. The raised residual at 48 units was traced only as far as the clipped input
codes. Field 4 is checked over its first 2,300 symbols only, as in every field run. One realization a
case was run (the variants add four), so the chance of a miss at the specified gains is not known
beyond the excursions seen here. The reference model, random start states and netlists were not run.
