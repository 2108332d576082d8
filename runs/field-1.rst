field-1: the testbench at the reset field length of 313 segments
=================================================================

``make field-runs`` ran on commit fc9cf75, with the SRAM macros' model that sign-off gives the bench:
it built the bench once with its buffers sized for five 313-segment fields and the timing probe bound
into every timing loop (8 minutes), generated the three cases into ``build/field/cases`` (3.5 minutes),
and ran ``field_fast``, ``field_slow`` and ``field_dead`` side by side (4.7 minutes), about 16 minutes
in all on three cores. An earlier run of the same runs on commit 42f756c, with the kit's SRAM model,
gave the same results to the last figure. ``FIELD_SEGMENTS`` stayed at
its reset value of 313 throughout. The sign-off bench check
(``signoff run signoff/vfe_top.toml --only design,bench``) passed on commit 42f756c, 16 of 16 items in
199 s, with ``bench_output_msps`` at 21.526.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - cycles
     - CPU s
     - output field 3, both receivers: slicer errors, worst block rms
     - output rate
   * - ``field_fast`` (+200 ppm)
     - FAIL, 2 errors
     - 12,593,676
     - 280
     - 1,742 and 2,473 of 260,416; 0.407 and 0.482
     - 21.4248 MS/s
   * - ``field_slow`` (-200 ppm)
     - PASS
     - 12,598,592
     - 278
     - 2,388 and 2,776; 0.415 and 0.381
     - 21.4162 MS/s
   * - ``field_dead`` (+100 ppm)
     - PASS
     - 12,594,570
     - 273
     - 1,976 and 1,992; 0.386 and 0.396
     - 21.4226 MS/s

In every run each live branch acquired on the first field sync, found the second at the lag that a
field of drift at the nominal step gives (204 at +200 ppm, 308 at -200 ppm, 230 at +100 ppm), locked on
the third, and kept the lags, gains, phases and receiver registers that the sweeps expect. The output
carried a segment marker every 832 symbols and the next field marker exactly 313 segments after field
3's, and its count matched the reference's input count at the case's ratio. The output rate is 0.5%
below 21.525 MS/s because every stream's down-converter clock is 0.5% slow. No RTL assertion fired.

The probe gave the timing loop's figures (the summary's lines, one branch of each run)::

  field_fast branch 3: rate +200 ppm, start +0.250 symbol, peak +0.248, within 0.10 after 3 segments;
    over 942 segments from segment 10 mean +0.017, rms 0.063, worst segment 0.198; step +0.5 ppm
  field_slow branch 2: rate -200 ppm, start -0.235 symbol, peak -0.345, within 0.10 after 4 segments;
    over 942 segments from segment 10 mean +0.015, rms 0.061, worst segment 0.175; step +0.0 ppm
  field_dead branch 1: rate +100 ppm, start +0.250 symbol, peak +0.240, within 0.10 after 2 segments;
    over 942 segments from segment 10 mean +0.015, rms 0.059, worst segment 0.169; step -0.0 ppm

Every branch pulled in within 2 to 4 segments from a quarter of a symbol and held its step within 0.6
ppm of the offset, with no sample past 0.45 symbol. These are the figures of the timing loop chapter
(Rate range and pull-in).

What failed
-----------

``field_fast`` fails on two blocks of receiver 1's output field 3::

  BENCH ERROR 97283041.7 ns rx1: field 3 symbols 192000+: 0.482 of a level rms from the transmitted waveform
  BENCH ERROR 97283041.7 ns rx1: field 3 symbols 192256+: 0.454 of a level rms from the transmitted waveform

A dump of that field, fitted again off line, puts both blocks in a timing excursion of 0.16 to 0.18
symbol, and over the field's 1,017 blocks the residual rises with the block's timing offset
(correlation 0.40). The loop's jitter at these levels, 0.054 to 0.063 symbol rms with segment means up
to 0.21 symbol, comes from the specified gains, and the bound of 0.45 was set on fields of 13 blocks.
Neither was changed. The miss stands in ``signoff/pending``.

Found and mended before the run
-------------------------------

The first runs also failed on the turn of the waveform fit, up to 20 degrees in blocks at 0.15 to 0.2
symbol of timing offset. Fitted off line at 0.01-symbol steps, the turn of every block of receiver 1's
field 3 followed -89.9 degrees a symbol of the block's offset, with 0.40 degree rms left over (largest
5.6). The data band of 8-VSB lies a quarter of the symbol rate above the pilot, so a timing offset looks
like that turn, and the equalizer's phase error (the checkers' phase detectors) turns the output with
the timing. The check now allows a turn anywhere from none to the one that the block's offset stands
for, 15 degrees either side. A check that used the turn net of the offset instead failed
``delay_edge`` (16.5 degrees net at 0.2 symbol, where the tracker had not followed), so it was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - errors with the old turn check
     - errors with the new one
   * - ``field_fast``
     - 8
     - 2
   * - ``field_slow``
     - 9
     - 0
   * - the twelve sign-off runs
     - 0
     - 0

A copy of the checker with 20 degrees added to every fitted turn failed ``drift`` on every block
("output turned by 19.7 degrees at 0.05 symbol"), so the check still fires. The summary's own check
failed as it must with ``--pull-in 2`` ("branch 0 pulls in after 4 segments, more than 2").

The generator first put the delivery bits of a case with two file streams at bit 40 instead of 80. The
bench then delivered ``field_dead`` in every fourth cycle while the figures expected the slow clock,
and the run failed with its field markers 3,900 to 5,200 symbols ahead of the figures' field syncs,
which shows that the bench sees a delivery that does not match its case. The regenerated
``dead_antenna`` agrees with the reference model in every one of 21,327 equalizer samples of each
receiver, with 256 and 254 stretched output spacings.

Not checked
-----------

The reference model is not compared (2,950 cycles a second, about 71 minutes a case). The phase error
latency, the resets and the register map are not run at this length, and neither is a start near half a
symbol, which the timing loop chapter covers from the model. The runs are not repeated from random start
states or on netlists.
