flow20-3: CI's flow path on the revision 2.0 flow
=================================================

CI's flow path (``make ci-flows``, that is ``ci-branch`` then ``ci-top``) builds both levels from
synthesis through detailed routing and the ECO stage, with the early sign-off of each placed level,
the flow check, the equivalence proof of each final netlist and the scan shift check with its
negative cases. It was run on a fresh copy of commit da506bf with an empty build folder, as
``make NUM_CORES=6 SIGNOFF_JOBS=6 ci-branch`` and then ``ci-top``, while other work kept the
machine at a load of 13 to 15.

::

    ci-branch rc=0 467 s, ended 01:59:20
    ci-top rc=0 1535 s, ended 02:24:55
    total 2002 s

Every step passed: ``check_floorplan`` and ``check_rails`` at both levels, the early sign-off of both
(SIGNOFF PARTIAL with ``sdc``, ``constrained`` and ``exceptions`` passed), ``check_flow: PASS`` at
both levels, ``eqcheck-vfe_branch: PASS`` and ``eqcheck-vfe_top: PASS`` on the ECO's final
netlists, ``SCAN vfe_branch PASS 8 chains``, ``SCAN vfe_top PASS 40 chains`` and the three negative
scan cases failing as they must. Both final DEF files equal those of flow20-1 below their header,
and the ECO stage read the same slack (+0.3843 / +0.0506 ns and +0.8476 / +0.1013 ns).

A first run on commit 2bb043e stopped at the partition's flow check: its ECO changed no cell, so no
pass routed and the stage left no router report, which the check needs. The ECO stage now starts
from the routed level's own report. The top's part of that run passed in 1,408 s.

.. list-table:: Where the time goes, from the build folder's file times (s)
   :header-rows: 1

   * - step
     - partition
     - top
   * - synthesis and floorplan
     - 28
     - 33
   * - placement and its setup repair
     - 33
     - 50
   * - tree, repair after it and shift-mode hold (with the floorplan and rail checks at the top)
     - 60
     - 133
   * - global route
     - 7
     - 34
   * - detailed route
     - 10
     - 756
   * - finish and GDS
     - 17
     - 31
   * - ECO passes, each on a fresh extraction, and their round's timing
     - 77
     - 235
   * - final extraction and timing at both corners and modes
     - 51
     - 59
   * - partition views
     - 7
     - n/a
   * - early sign-off
     - 56
     - 39
   * - flow check, equivalence and (at the top) scan shift
     - 121
     - 165

The top's detailed route sets the time: 756 s of 2,002, in which the router used 1.55 cores on
average (1,155 s of processor time). Most of it goes to the router's last passes on a handful of
violations, which run on one core, so more threads shorten it little. In flow20-1's build of the
same layout, on a machine at a load of 5 to 9, the same route took 439 s at 200%. The ECO stage and
its timing take 4.9 minutes at the top and 2.1 at the partition, against about 2 and 0.5 minutes for
the ECO stage of release 1.1's flow. Of those, the OpenROAD extractions take about 25 s each at the
top (four in a round that changes cells, one more for the final layout) and each round's timing
sessions about 30 s.

At 6 threads on a loaded machine the flow path takes 33 minutes; CI's own run uses 8 threads
(``NUM_CORES ?= 8``) beside the function checks. That was not measured here, since runs on this
machine were held to 6 threads. In ci-7 the flow path with ECO 1's stages ended 22 minutes after the
start on 8 threads of a quiet machine, and the project checks six minutes after that.

Not checked
-----------

The whole of ``.ci/run`` (``make ci``, with the function checks and the project checks beside the
flow path) was not run, and neither was the flow path at 8 threads. The figures above come from one
run on a busy machine; the top's detailed route alone varied from 439 s to 756 s between two runs.
