route-top-7: core_clk on Metal5, on the level-neutral hooks
==========================================================

Cause
-----

``core_clk`` entered the top on a Metal3 pin in the middle of the east edge, so the chip's clock
reached the block on Metal3, against the rule that clock nets above the leaf level use only Metal4
and Metal5. The rules check did not see it, because every port pin had an access window in which
lower layers were accepted. The port's net also kept a short Metal3 wire and via at the pin, which
the clock-access loop after detailed routing tried to clear by moving the root buffer, and gave up
on after two rounds in each pass.
``ctrl_clk`` (north edge) and the partition's ``core_clk`` were already Metal4 pins.

Fix
---

``core_clk`` is now a Metal5 pin at y = 904.68 um, 0.84 um above the reserved Metal5 track at
903.84 um, which is the middle of the free band (commits 62c60ae and 9a1e847). The old pin lay at
905.52 um, which is a reserved track, so it could not keep its place on Metal5. The rules check
now counts each clock port's pin shapes off Metal4 and Metal5 as violations, and keeps the access
window at cell pins only. Run on the final DEF of the build before, it fails:

::

  clock_layers: port core_clk pin on Metal3 at (3805.2, 905.42, 3805.92, 905.62)
  clock_layers: core_clk Metal3 wire at (3805.1, 905.42, 3805.54, 905.62)
  clock_layers: core_clk via Via3_XY at (3805.055, 905.375, 3805.345, 905.665)
  RULE clock_layers 3
  check_rules: FAIL

The negative case ``tests/cases/checks/rules_bad_clock_port.def`` has the same three shapes and
fails in the same way in ``make ci-checks``.

The first place tried was the band above, at 906.36 um. The top's global route failed there after
the repairs: the incremental route left 2,300 tracks of overflow, every net was routed anew and 253
tracks stayed over (GRT-0232). At 904.68 um the same step left 2,021 tracks to detailed routing, as
the build before left 1,666. The pin is the same in both, so the difference is placement noise on
strips that are close to full. The top's global routing margin is thin, and any change of the
floorplan can tip it.

Run
---

``make BUILD=build/flowh NUM_CORES=4 eco-top`` from synthesis on 9a1e847, with the partition of
route-branch-7, against the build of 7686711 (8 threads, whose top ECO was run again from a
separate checkout). The hooks are those of route-branch-7.

.. list-table::
   :header-rows: 1

   * - figure
     - 7686711 (before)
     - route-top-7
   * - ``core_clk`` pin
     - Metal3, y = 905.52 um
     - Metal5, y = 904.68 um
   * - clock buffers, ``core_clk`` and ``ctrl_clk``
     - 903 and 23
     - 842 and 23
   * - buffers before the partitions' clock pins
     - 5, 4, 5, 5
     - 5, 4, 6, 5
   * - clock nets above the leaf level
     - 205
     - 208
   * - global route: overflow of the first route, after each repair (tracks)
     - 21, 396, 1,666
     - 42, 941, 2,021
   * - global route: wire length (um)
     - 4,014,219
     - 4,017,552
   * - global route: setup / hold WNS after its repairs (ns)
     - +0.004 / +0.118
     - +0.137 / +0.103
   * - clock-access rounds after detailed routing
     - 10, 1, 1 (stopped, root buffer left at the port)
     - 13, 6, 1, 1, 0
   * - clock-access rounds in each ECO pass
     - 1, 1 (stopped)
     - 0
   * - ECO, functional pass: setup / hold WNS before (ns)
     - -0.031 / +0.010
     - +0.263 / +0.067
   * - ECO, functional pass: setup / hold WNS after (ns)
     - +0.242 / +0.146
     - +0.241 / +0.135
   * - ECO, shift pass: hold WNS before / after (ns)
     - -0.003 / +0.146
     - -0.023 / +0.135
   * - cells as placed, fill aside: routed / after the ECO
     - 46,005 / 46,255
     - 44,408 / 44,659
   * - router violations: detailed route / each ECO pass
     - 0 / 0
     - 0 / 0
   * - rules check on the final DEF (clock layers, padding, reserved tracks)
     - 3, 0, 0
     - 0, 0, 0

Cell counts include the four partitions and the antenna diodes (838 before, 846 now). The top has
about 1,600 cells fewer than before. The difference is spread over the repairs after the clock tree
and at global routing (buffers, inverters, small gates and 180 fewer hold delay cells) and follows
from the new placement, not from the hooks. The ECO's figures are on the extracted layout, at both
corners.

Not run
-------

Sign-off was not run on this layout, nor flat timing. The partitions' flops sit 0.01 to 0.05 ns
from the median arrival of the top's registers after the tree, as before.
