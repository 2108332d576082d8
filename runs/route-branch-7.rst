route-branch-7: the branch on the level-neutral route and clock hooks
=====================================================================

The branch and the top used to carry their own copies of the hooks around global routing, detailed
routing and the clock tree. They differed only in the level's figures (clock ports, signal layers,
layer adjustments) and in four steps that the top alone takes. Commit 03a4561 folds them into one
set (``route.tcl``, ``route_clock.tcl``, ``route_detail.tcl``, ``route_clock_access.tcl`` and
``post_cts.tcl`` in ``flow/scripts``), and each level's ``config.mk`` now names its figures:

.. list-table::
   :header-rows: 1

   * - setting
     - vfe_branch
     - vfe_top
   * - ``CLOCK_PORTS``
     - ``core_clk``
     - ``core_clk ctrl_clk``
   * - ``ROUTE_SIGNAL_LAYERS``
     - Metal2-Metal5
     - Metal1-Metal5
   * - ``ROUTE_LAYER_ADJUSTMENTS``
     - Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15
     - Metal1 0, Metal2 0.2, Metal3 to Metal5 0
   * - ``LAYER_RC_TCL``, ``PARTITION_ANTENNAS_TCL``, ``PARTITION_CLOCK_DELAY_TCL``, ``ROUTE_MARKERS_TCL``
     - not set
     - the top's own files
   * - ``SKIP_ANTENNA_REPAIR_POST_DRT``
     - not set (the flow repairs antennas)
     - 1 (the hook repairs them after the markers)

The clock-access loop after detailed routing no longer stops when the same cells come back twice.
That stop served only the root buffer beside the top's Metal3 clock port, which route-top-7 moves
to Metal5. On the branch the same two cells came back in rounds 2 and 3 and were cleared by the
wider push of the later rounds, so the stop would have left them.

The branch's ``core_clk`` was already a Metal4 pin, so the clock-port change of route-top-7 leaves
the branch as it was.

Run
---

``make BUILD=build/flowh NUM_CORES=4 eco-branch views-branch`` from synthesis, on the hooks of
03a4561 and e3e01ad, against the build of the commit before (7686711, 8 threads).

The synthesized netlist, the floorplan, placement and clock tree DEFs, the routed DEF and the ECO's
final DEF are the same as before, byte for byte apart from the DEF header, and so are the
partition's abstract and its three timing views. The hook logs read the same figures:

::

  Clock nets above the leaf level on Metal4-Metal5: 307
  Pins under rail jogs, round 1: 7
  Clock cells with ways off Metal4 and Metal5, round 1: 13 ... round 6: 0
  ECO round 1: 838 cells added, 1656 nets to route again     (functional pass)
  ECO round 1: 99 cells added, 216 nets to route again       (shift pass)

.. list-table::
   :header-rows: 1

   * - figure
     - 7686711 (before)
     - route-branch-7
   * - ECO, functional pass: setup / hold WNS before (ns)
     - +0.153 / -0.012
     - +0.153 / -0.012
   * - ECO, functional pass: setup / hold WNS after (ns)
     - +0.153 / +0.123
     - +0.153 / +0.123
   * - ECO, shift pass: setup / hold WNS after (ns)
     - +15.453 / +0.144
     - +15.453 / +0.144
   * - cells as placed, fill aside: routed / after the ECO
     - 38,313 / 39,250
     - 38,313 / 39,250
   * - router violations: detailed route / each ECO pass
     - 0 / 0
     - 0 / 0

The results are identical. Sign-off was not run on this build, since its layout is the one before.
