stages-1: the flow's stages follow the content of their inputs
==============================================================

Make used to decide from file dates whether a stage had to run again. A fresh checkout over a kept
``build`` folder gave every source a new date, so every stage ran again, and so did a stage whose
script was only touched. Since commit 78202a4 each stage result has a stamp beside it
(``2_floorplan.odb.stamp`` next to ``2_floorplan.odb``) that holds the sha256 of the stage's inputs:
the RTL, scripts, settings and constraints it reads and the results of the stages before it.
``scripts/stage_stamp.sh`` hashes them on every make call and rewrites the stamp only when the hash
has changed, so the stage runs only then. A stage whose result comes out byte for byte the same
leaves the stages after it alone. Commit ed428a9 does the same for the flow's own database of the
netlist, which is made again when the netlist or SDC differs in content.

The first make call after this change runs every stage once, since no stamp exists yet.

Run
---

The branch was taken through ``eco-branch views-branch place-branch`` in a folder of its own
(``BUILD=build/flowh/stages``, 4 threads), from a clone of 9a1e847 with the changes of 78202a4 and
ed428a9. Each step below is the same make call. Its final DEF and its abstract and timing views
are the same as those of route-branch-7.

.. list-table::
   :header-rows: 1

   * - step
     - stages run
     - time
   * - clean build folder
     - all 11 (synthesis to views, and the placement repair)
     - 4 min 34 s
   * - the same call again
     - none
     - 1.1 s
   * - a fresh clone of the same commit over the kept build folder
     - none
     - not timed
   * - ``touch`` on every file of that clone (272 files)
     - none, and every stamp keeps its date
     - not timed
   * - a comment changed in ``flow/scripts/post_cts.tcl``
     - the clock tree alone
     - 63 s
   * - a comment changed in ``flow/scripts/route_clock_access.tcl``
     - detailed routing, the ECO (both passes and its GDS) and the views
     - 108 s

On the fresh clone the date-based Makefile of the commit before would have run all 11 stages again
(``make -n`` lists synthesis, floorplan, placement, clock tree, global and detailed routing, the
final stage, both ECO passes, the views and the placement repair).

The comment in ``post_cts.tcl`` changed the clock tree stage's hash:

::

  stage inputs changed: build/flowh/stages/vfe_branch/results/4_cts.odb.stamp
  ... clean_cts cts

The tree came out as before, so the global route's hash did not change and nothing after the
clock tree ran. The comment in ``route_clock_access.tcl`` reaches two stages, because the ECO runs
the same hook after its own detailed route:

::

  stage inputs changed: build/flowh/stages/vfe_branch/results/5_route.odb.stamp
  stage inputs changed: build/flowh/stages/vfe_branch/eco/results/6_final.gds.stamp
  stage inputs changed: build/flowh/stages/vfe_branch/views/vfe_branch.lef.stamp
  ... do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
  ... ECO functional and shift passes, do-6_final.sdc do-6_report do-gds
  ... views

The routed database came out the same, so the final stage's GDS was not written again. The ECO's
GDS carries its date in the header, so the views ran after it. They came out the same as before,
so a top built on them would not run again.

Not run
-------

The top was not taken through these steps, and neither ``make ci`` nor ``make signoff`` was run
whole. Both build their layouts through the same stage targets as above, which ran from a clean
folder, and ``tests/cases/checks/negative.sh`` (part of ``make ci-checks``) passed.
