handoff-1: the first hand-off views of the top
==============================================

``make handoff`` as commit e769df3 has it, on the final databases in the build as they stood: the top's ECO
result of route-top-6 (the layout that signoff-top-2 passed) and the partition's ECO result and views
as the flow had rebuilt them after commit 7686711. The target wrote every view and ran its three
checks in 8 minutes 42 seconds on two cores. It ended with a failure, from the rules check of the top:

::

  handoff_abstract: 3805.92 x 1811.04 um, 1079 reserved Metal5 tracks open, 1078 Metal5 obstructions, band 0.62 um
  check_abstract: 1079 reserved tracks: 1079 free in the layout and 1079 open in the abstract over the whole outline
  RULE outline 0
  RULE reserved_closed 0
  RULE open_over_layout 0
  check_abstract: PASS
    clock_layers: port core_clk pin on Metal3 at (3805.2, 905.42, 3805.92, 905.62)
    clock_layers: core_clk Metal3 wire at (3805.1, 905.42, 3805.54, 905.62)
    clock_layers: core_clk via Via3_XY at (3805.055, 905.375, 3805.345, 905.665)
  RULE clock_layers 3
  handoff_tables: 284 ports (84 west, 88 north, 78 east, 32 south, 2 face), 40 scan chains of 28109 flops
  handoff: FAILED: rules_vfe_top (reports in build/handoff)

The rules check has counted a level's own clock ports as clock shapes since commit 62c60ae, and
route-top-6 still has ``core_clk`` on Metal3. The partition reads zero on every rule, and so do the
top's padding and reserved tracks. The next build of the top puts the pin on Metal5, between two
reserved tracks. The views of this run are therefore not committed.

Model against block
-------------------

Each port's figure from the timing model, in its wrapper, against the same figure of the block on its
extracted parasitics, with each clock ideal at its port, every other port at 0 ns and no uncertainty:

.. list-table::
   :header-rows: 1

   * - corner
     - figures
     - over 1% or 0.5 ps
     - worst port to register, setup (block, model)
     - worst register to port (block, model)
   * - slow
     - 556
     - 18
     - 4.835, 4.838 ns
     - 5.892, 5.898 ns
   * - typical
     - 556
     - 17
     - 2.870, 2.870 ns
     - 3.682, 3.685 ns
   * - fast
     - 556
     - 16
     - 1.817, 1.817 ns
     - 2.434, 2.434 ns

At every corner the differences are the hold requirement of the ``cfg_data`` bits (1.5 to 8.6 ps more
in the model, on requirements of -0.07 to -0.66 ns) and the removal check of both raw resets, which the
model leaves out since the SDC sets no hold check from them. At the slow corner the setup requirement of
``dc2_q[1]`` is 2 ps larger in the model. Every numeric difference is on the safe side. The scan ports'
figures in the shift mode are within the tolerance at every corner (160 figures a corner).

Not run
-------

The views were not read by a chip-level flow, and the GDS was not streamed into one. The netlist and
SPEF were only read by the model check.
