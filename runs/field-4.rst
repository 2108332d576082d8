field-4: the ten field runs at HEAD, the fade runs among them
=============================================================

``make field-runs FIELD_JOBS=5`` ran in the main build at commit f6d2b24, on ECO 1's patched RTL
(equal to release 1.3's), with the bench rebuilt for its larger stream buffer of ten fields. It took
28 minutes from the bench build to the summary (the build about 5, the cases of the variants about 6,
the runs the rest, five at a time), with other runs on five more cores. The target ends in ``FIELD RUNS
FAIL`` on the four fade runs, which are the listed misses of ``signoff/pending``.

.. list-table:: Worst waveform block per checked output field (receiver 0, receiver 1), from ``summary.txt``
   :header-rows: 1

   * - run
     - verdict
     - worst blocks
     - CPU (s)
   * - ``field_fast``
     - PASS
     - 0.217, 0.233
     - 258
   * - ``field_slow``
     - PASS
     - 0.218, 0.263
     - 262
   * - ``field_dead``
     - PASS
     - 0.220, 0.224
     - 259
   * - ``field_fast.high`` (48 units)
     - PASS
     - 0.348, 0.346
     - 256
   * - ``field_fast.low`` (28 units)
     - PASS
     - 0.192, 0.209
     - 251
   * - ``field_fast.level40``
     - PASS
     - 0.268, 0.274
     - 252
   * - ``field_fast.fade``
     - FAIL
     - 0.272, 17.6 (field 4, 204,849 symbol errors)
     - 316
   * - ``field_fast.fade_low``
     - FAIL
     - 0.212, 14.6 (field 4)
     - 323
   * - ``field_fast.long_fade``
     - FAIL (receiver 1's status and weights in field 9)
     - 0.279, 0.280
     - 612
   * - ``field_fast.long_fade_low``
     - FAIL (branch 1's lag and gain in field 7, branch 3 never back)
     - 0.224, 0.222
     - 592

The six runs of release 1.3 give release-4's worst blocks to the last digit on the larger bench. The
four fade runs fail as run fade-1 found, with the same first errors, for example::

  field 7 branch 3: BR_STATUS 0014, expected 0012
  failed: branch 3: step +3841.0 ppm from the stream's rate

Not run here: the probes of fade-1, and any run at 48 units with a fade.
