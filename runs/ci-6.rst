ci-6: CI with the crossing bench and the pilot step check
=========================================================

``.ci/run`` ran on a fresh clone of commit fa63e30 with an empty ``HOME``, a bare environment (``PATH``
and ``PDK_ROOT`` only) and an empty build folder, and passed in 1,740 s (29 minutes). Against ci-5 it
also runs the crossing's unit bench with its five breaks (``unit crossing: PASS``, 7,800 trials) and
``make pilot-steps`` (``pilot_steps: PASS``), and the Makefile takes the ECO 1 paths from one
variable. Field runs from a separate checkout used about five of the fifteen cores throughout.

.. list-table:: Stage ends, read from the build folder's file times (the run started at 19:31)
   :header-rows: 1

   * - stage
     - ended
   * - partition ECO 1
     - 19:35:01
   * - top ECO 1
     - 19:52:08
   * - project checks (unit benches with 30 breaks, four-state, pilot steps, negatives)
     - 19:58:53
   * - end (equivalence of the top's ECO netlist, scan shift check and its negatives)
     - about 20:00

In ci-5 the project checks ended six minutes before the top's ECO. Here, with five cores taken by
other runs and the crossing bench added, they ended seven minutes after it, so the checks and the top's
layout now set the time together. Both mutant checks passed (702 s and 500 s).
