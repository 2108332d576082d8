route-8: the final layouts of both levels
=========================================

Both levels were built from an empty build folder on the layout inputs of commit 0bd9a08: the
level-neutral route, clock and post-tree scripts (route-branch-7, route-top-7), ``core_clk`` of the
top on Metal5, the branch's hold margin of 0.05 ns with ends that already meet it left alone (size-2),
and the narrowed ``[[retimed]]`` entries. The build ran as ``make eco-branch views-branch eco-top``
with 8 threads and took 33 minutes.

The release build (``make signoff`` in a fresh checkout of the release commit, with build/ empty)
was run again from commit 01cc661, whose layout inputs are the same. Its final DEF and netlist at
both levels are identical to this build's, line for line below the header, so the hand-off views
committed from this build are the ones that the release build writes.

.. list-table::
   :header-rows: 1

   * - figure
     - vfe_branch
     - vfe_top
   * - die
     - 1,647.36 x 808.08 um (1,331,193 um2)
     - 3,804.96 x 1,811.04 um (6,890,953 um2)
   * - die area goal at RTL freeze
     - at most 1,340,000 um2
     - at most 6,950,000 um2
   * - cells as placed, fill, taps and antenna diodes aside
     - 38,285 (904 tie, 202 delay cells)
     - 42,704 of the top's own (621 tie, 236 delay cells)
   * - SRAMs
     - 3
     - 12 in the four partitions
   * - ECO functional pass, setup / hold (ns)
     - +0.307 / +0.053
     - -0.230 / +0.106
   * - ECO shift pass, hold (ns)
     - +0.059
     - +0.106
   * - router violations after the ECO
     - 0
     - 0
   * - sign-off slack, electrical and clocks (``--only``)
     - pass, setup +0.378 ns, hold +0.044 ns
     - slack and electrical pass

The top's functional ECO pass reads -0.230 ns on one path, from the ``scan_en`` port to
``u_branch2/scan_en``. The flow times ``scan_en`` as a core input with 1.0 ns of input delay in the
functional mode so that the shift paths get hold repair. Sign-off holds ``scan_en`` at 0 in that
mode and gives it its own budget in the shift mode, where the path meets timing, so the miss is the
flow's own and is not repaired.

Together the levels hold 4 x 38,285 + 42,704 = 195,844 cells as placed against about 138,000 in the
requirements, the open size row of ``signoff/pending``.
