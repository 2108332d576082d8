ci-3: CI time with ECO 1
========================

``.ci/run`` ran on a fresh clone of commit 6196268 with an empty ``HOME`` and an empty build folder and
passed in 2,656 s (44 minutes). The machine was shared with a whole sign-off run of the partition
(8 jobs) and a record run of the top for most of that time, so the figure is high. ci-2 took 27
minutes on a quiet machine for release 1.1's design.

From commit 6196268, CI checks the design as it ships: the function checks run on the configurations
of ECO 1 (the patched RTL, its regenerated cases), the project checks run the four-state checks and
all six unit benches on the patched copy with their negative runs, and both levels go through release
1.1's flow, then ECO 1, with the early sign-off of each ECO configuration, the flow check of release
1.1's flow and the equivalence proofs of both ECO netlists. The project checks run beside the two
levels' flow (``make -j 2 ci-checks ci-flows``), because the gear's unit benches and their negative
runs take about 20 minutes.

.. list-table:: Stage ends, read from the build folder's file times (the run started about 09:13)
   :header-rows: 1

   * - stage
     - ended
   * - partition through release 1.1's ECO
     - 09:20
   * - partition ECO 1
     - 09:23
   * - function checks, top (bench, coverage, mutants)
     - 09:31
   * - function checks, partition
     - 09:44
   * - top through release 1.1's ECO
     - 09:46
   * - top ECO 1 with its flat arrivals
     - 09:50
   * - top early sign-off, flow check, equivalence of the ECO netlist, scan shift
     - 10:01

The layout side sets the time, and within it the top's own flow (about 26 minutes after the
partition's). ECO 1 adds about 4 minutes at each level and the top's early sign-off and proof about
10 more. The 30-minute aim was not met on this shared run, and no run on a quiet machine was made.
