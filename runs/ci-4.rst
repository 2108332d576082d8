ci-4: CI time with both gears
=============================

``.ci/run`` ran on a fresh clone of commit 79b4c28 with an empty ``HOME``, a bare environment
(``PATH`` and ``PDK_ROOT`` only) and an empty build folder, and passed in 2,358 s (39 minutes). The
machine also ran one mutant sign-off run of four jobs for the whole time, which CI did not wait for.
ci-3 took 44 minutes on a machine shared more heavily, and ci-2 27 minutes for release 1.1's design,
which had no ECO stages.

CI now also runs the pilot gear's unit bench and its ten breaks. The project checks finished at 15:10,
before the top's layout flow, so they do not set the time.

.. list-table:: Stage ends, read from the build folder's file times (the run started at 14:44:56)
   :header-rows: 1

   * - stage
     - ended
   * - partition through release 1.1's ECO
     - 14:47:54
   * - partition ECO 1
     - 14:50:48
   * - early sign-off of the partition's ECO configuration
     - 14:53:19
   * - function checks, top (bench, coverage, mutants)
     - 15:00:37
   * - project checks (unit benches with 25 breaks, four-state, negatives)
     - 15:10:08
   * - top through release 1.1's ECO
     - 15:12:25
   * - function checks, partition
     - 15:12:33
   * - top ECO 1
     - 15:16:43
   * - early sign-off of the top's ECO configuration
     - 15:21:05
   * - equivalence of the top's ECO netlist, scan shift check and its negatives (end)
     - 15:24:14

The top's layout, from the partition's views at about 14:55 to its early sign-off at 15:21, sets the
time, as in ci-3. The aim of 30 minutes is not met. The top's release 1.1 stages run in full because
its ECO starts from them, and only a change of the flow could shorten them, which this run did not try.
