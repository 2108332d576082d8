ci-7: CI with the fade cases in the generator
=============================================

``.ci/run`` ran on a fresh clone of commit 22c57f0 with an empty ``HOME``, a bare environment (``PATH``
and ``PDK_ROOT`` only) and an empty build folder, and passed in 1,719 s (29 minutes) with nothing else
running on the machine. Against ci-6 the case generator holds the fade variants, whose cases the
bench runs of CI do not use; ECO 1's patches applied to it and its cases were generated as before.

.. list-table:: Stage ends, read from the build folder's file times (the run started at 21:40)
   :header-rows: 1

   * - stage
     - ended
   * - partition ECO 1
     - 21:44:58
   * - top ECO 1
     - 22:02:26
   * - project checks (unit benches with 30 breaks, four-state, pilot steps, negatives)
     - 22:08:52
   * - end
     - about 22:09

On a quiet machine the project checks now end about six minutes after the top's ECO, so they set the
time together with it. ``unit crossing: PASS`` and ``pilot_steps: PASS`` are in the log, and both
mutant checks passed (716 s and 505 s).
