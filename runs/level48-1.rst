level48-1: what raises the waveform residual of ``field_fast`` at 48 units per level unit
=========================================================================================

The residual rises at 48 units because the pilot loop turns the output more, not because of clipping.
The loop's detector is the rotated Q summed over four samples, with no normalization, so its gain, and
with it the loop's bandwidth, grows with the input level. The data's quadrature part then passes the
loop in proportion. The two antennas of a receiver see the same data, so the two loops turn alike and
combining does not average the turn out. Measured against the bench's fit, the output turns by 3.3
degrees rms at 32 units and by 4.7 at 48. That is the jitter that the pilot loop chapter gives for
these levels (Loop design and reset gains: 4.1 degrees at 40, 5.0 at 48). Clipping to 10 bits comes
with the level but adds little: 32 units with the rails moved to where 48 units puts them (the same
0.5% of codes clipped) gives the residual of 32 units. With both pilot shifts one higher, 48 units
drops from 101 errors to the two blocks of the timing excursion that run field-3 found.

What was run
------------

Everything ran on commits 1c04f8c to 85b2dee of this branch, with rtl/ and tb/ as in release 1.1. The
generator has a ``rail`` parameter, whose default of 511 leaves every case as it was (``field_fast.high``
generated again is identical byte for byte). It also has five new variants of ``field_fast``:
``level36``, ``level40`` and ``level44``, and ``rail32`` and ``rail40``, which run at 32 and 40 units
with the rails at 341 and 426 (511 x level / 48). The bench was built with the loop probe and the new
range probe (``tests/field/range_probe.sv``), which counts the samples at each stage's limit. It ran
the base case and the six variants, for example::

  make field-run-field_fast.rail32 FIELD_DIR=build/field-range FIELD_CASES=build/field/cases \
    FIELD_PROBES="tests/field/loop_probe.sv tests/field/range_probe.sv" FIELD_ARGS=+dump_field=3
  python3 tests/field/level_clip.py --rx 1 --against field_fast \
    --run build/field-range/field_fast.log field_fast build/field/cases \
    --run build/field-range/field_fast.high.log field_fast.high build/field/cases-high
  python3 tests/field/gain_offsets.py --loop pilot --pairs "1,1 1,2" --runs field_fast field_fast.high \
    --probes tests/field/loop_probe.sv tests/field/range_probe.sv --bench-args +dump_field=3

``tests/field/level_clip.py`` refits the dumped output field 3 as the bench does, block by block. It
counts the clipped input codes of each block from the case's streams. With ``--error`` it generates
the case again without clipping and carries the clipping's error to the on-time I samples (turned
back by the carrier, at the symbol instants and the combiner's weights). It also regresses the error
of every 8-symbol window on the transmitted waveform's quadrature part (a turn) and its slope (a
timing error). Each run took 370 to 410 s of CPU on a shared machine. The base case gives release
1.1's figures (0.408 and 0.481), and ``field_fast.high`` gives those of run field-3 (0.670 and 0.735,
101 errors).

Level against residual
----------------------

The residual at small timing error is the mean over receiver 1's blocks whose combined timing error
is below 0.05 symbol. The turn is the rms over receiver 1's windows. The clipped share counts the codes
at the case's rails over all four streams. The bench's 101 errors at 48 units include one block of
field 4.

.. list-table:: ``field_fast`` output field 3 by level (``build/field-range``)
   :header-rows: 1

   * - run
     - units, rails
     - bench
     - worst block rx0, rx1
     - blocks over 0.45 rx0, rx1
     - residual at small timing (rx1)
     - turn (rx1, degrees rms)
     - clipped input codes
   * - ``field_fast``
     - 32, 511
     - 2 errors
     - 0.408, 0.481
     - 0, 2
     - 0.230
     - 3.3
     - 0.0000%
   * - ``level36``
     - 36, 511
     - 4 errors
     - 0.467, 0.557
     - 2, 2
     - 0.253
     - 3.6
     - 0.0022%
   * - ``level40``
     - 40, 511
     - 6 errors
     - 0.529, 0.626
     - 3, 3
     - 0.277
     - 4.0
     - 0.030%
   * - ``level44``
     - 44, 511
     - 33 errors
     - 0.590, 0.694
     - 12, 21
     - 0.304
     - 4.3
     - 0.156%
   * - ``high``
     - 48, 511
     - 101 errors
     - 0.670, 0.735
     - 42, 58
     - 0.333
     - 4.7
     - 0.498%
   * - ``rail32``
     - 32, 341
     - 2 errors
     - 0.447, 0.471
     - 0, 2
     - 0.238
     - 3.4
     - 0.492%
   * - ``rail40``
     - 40, 426
     - 11 errors
     - 0.564, 0.613
     - 5, 6
     - 0.284
     - 4.0
     - 0.496%

Beyond the input, the range probe finds no stage at its limit at any level. The largest magnitudes at
48 units are 1,442 at the rotator's 12-bit output (limit 2,047), 11,250 at the T/2 sum before its
saturation (16,383), the same in the delay buffer (16,383) and the combiner (32,767, the 16 bits that
the phase tracker keeps), and 1,406 at the output before its 12-bit saturation (2,047). Only two things sit at
a limit, and both do so by design. The correlator's 4-bit codes are at +-7 for 44.5% of the on-time
samples at 32 units and 61.1% at 48. The phase tracker's small-angle step is clamped on 0.040% of
the output samples at 32 units and 0.202% at 48, so it follows the larger turn.

The evidence
------------

Clipping does not set the residual. ``rail32`` clips as many codes as 48 units, yet its residual at
small timing error is 0.238 against 0.230 at 32 units and 0.333 at 48. Block by block it lies 0.008
above ``field_fast`` on average, and 48 units lies 0.108 above. ``rail40`` stays close to ``level40``
(0.284 against 0.277, turn 4.0 degrees in both). At 48 units the clipping's own error at the on-time I
samples is 0.051 of a level rms (0.173 in the worst block), while the residual rises by 0.256 rms over
32 units. The blocks in the lowest third of that error (below 0.017) still have a mean residual of
0.333, against 0.363 in the highest third, and this is why the count of clipped codes correlates at
only +0.26.

What grows is a turn of the output against the fit. The error is white over the band and does not
depend on the sent level (0.341 to 0.355 rms at 48 units for every level but +7, which clips). It grows with the
size of the waveform's quadrature part, which is how a turn shows on the I samples:

.. list-table:: Error against the fit by the size of the quadrature part, receiver 1 (rms, level units)
   :header-rows: 1

   * - ``|x_q|``
     - 0 to 1.5
     - 1.5 to 3.2
     - 3.2 to 5.3
     - 5.3 to 14.6
   * - 32 units
     - 0.115
     - 0.156
     - 0.230
     - 0.377
   * - 48 units
     - 0.139
     - 0.210
     - 0.328
     - 0.568

The part that grows with the quadrature part carries 0.049 of the error power of 0.058 at 32 units
and 0.118 of 0.124 at 48. The part that does not (0.010 and 0.006) falls with the level, as the
output's rounding should. The turn over 8-symbol windows grows with the level alone, as the table
shows: 3.3, 3.6, 4.0, 4.3 and 4.7 degrees from 32 to 48 units, against the pilot loop chapter's 3.5 at
34, 4.1 at 40 and 5.0 at 48. The combiner's weighting does not change with level. The peak gains that
set it come from codes that mostly sit at +-7, so they read 7,171 to 7,182 at every level and both
weights stay at 0.500. The phase tracker's error is normalized by the fitted scale, so its loop does
not change with level either.

The cause is confirmed by moving the pilot loop's shifts. With offsets (1, 1) on its filter, that is
shifts (7, 14), the loop at 48 units has the gains that the reset shifts give at 24 units. The rows
at (0, 0) are those of ``build/field-range``:

.. list-table:: Pilot loop shifts, output field 3 (``build/field-pilot``)
   :header-rows: 1

   * - P, I
     - units
     - bench
     - worst block rx0, rx1
     - residual at small timing (rx1)
     - turn (rx1, degrees rms)
   * - 0, 0
     - 32
     - 2 errors
     - 0.408, 0.481
     - 0.230
     - 3.3
   * - 1, 1
     - 32
     - pass
     - 0.287, 0.344
     - 0.145
     - 2.3
   * - 0, 0
     - 48
     - 101 errors
     - 0.670, 0.735
     - 0.333
     - 4.7
   * - 1, 1
     - 48
     - 2 errors
     - 0.436, 0.493
     - 0.196
     - 3.0
   * - 1, 2
     - 48
     - 2 errors
     - 0.440, 0.487
     - 0.196
     - 3.0

At (1, 1) and 48 units only blocks 192000 and 192256 of receiver 1 fail (0.493 and 0.479), the blocks
of the timing excursion of run field-3. There the timing loop's offsets (1, 3) are the remedy. The
pairs (1, 1) and (1, 2) give almost the same figures.

The fix
-------

The stimulus at the top of the range is not the cause, and a design change can remove it. The pilot
loop's reset shifts (6, 13) were designed at 40 units and already give 4.0 degrees there, and the
nominal level fails 6 blocks in this bench. We propose a gear for the pilot loop like the one planned
for the timing loop. The loop would pull in at the reset shifts and track at (7, 14) after lock, which
gives 2.3 degrees at 32 units and 3.0 at 48. A detector normalized by the pilot's level would take
the level dependence out, but not the jitter at 40 units. The correlator's peak gain cannot serve as
that level, because its codes saturate. Widening the input beyond 10 bits would only remove the
clipping, which is worth about 0.01 of residual here.

Not checked
-----------

The pilot offsets were run from reset, without a gear. Pull-in at (7, 14) was therefore seen only at
this case's carrier offsets (+1,100 and -800 Hz), not at the specified 20 kHz, where the chapter finds
that a proportional shift of 7 with the reset integral shift does not pull in. The pilot and timing offsets were not run together, so 48 units passing with
both is expected but not seen. Only ``field_fast`` and field 3 were examined, with one realization
each. The model's sweep (``model/pilot.py --sweep``) was not run at the new shifts. The range probe
watches the datapath named above, not the loop filters' internal sums, and the reference model, random
start states and netlists were not run.
