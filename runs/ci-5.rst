ci-5: CI on the recorded release
================================

``.ci/run`` ran on a fresh clone of commit d5fe5b5 (release 1.3's record, with the changed cases of
ce897a0) with an empty ``HOME``, a bare environment (``PATH`` and ``PDK_ROOT`` only) and an empty
build folder, and passed in 1,952 s (33 minutes). Nothing else ran on the machine but a few short
commands.

.. list-table:: Stage ends, read from the build folder's file times (the run started at 17:36)
   :header-rows: 1

   * - stage
     - ended
   * - partition ECO 1
     - 17:41:45
   * - project checks (unit benches with 25 breaks, four-state, negatives)
     - 17:55:12
   * - top ECO 1
     - 18:01:00
   * - early sign-off of the top's ECO configuration
     - 18:05:19
   * - end (equivalence of the top's ECO netlist, scan shift check and its negatives)
     - about 18:08

As in ci-3 and ci-4, the top's layout sets the time. On a quiet machine CI is 3 minutes over the aim of
30 minutes. The CI of the landed commit fa166c0, which changes only documents and records after
d5fe5b5, passed in 1,764 s (29 minutes).
