outline-top-1: the top's strips after the area recovery
=======================================================

The first build of release 1.1's RTL (commit 6d921cb, layout inputs of release 1.0) stopped at global
routing of the top. The outline script sized the strips so that the top's cells, now 490,955 um2 as
synthesized in place of 556,498, fill 40% of them, which gave an east strip of 447.36 um and a die of
3,771.84 x 1,577.52 um. The router reported the south strip under ``u_branch2`` and ``u_branch3``:

::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (3304.8, 93.6) um: 408 nets
    must cross its edge, and at these settings the router counts 423 tracks across it.
    [INFO GRT-9011] Tightest area (3268.8, 86.4) (3297.6, 115.2) um: 135% of what detailed routing can fill

The crowding sits where the south strip's routes turn north into the east strip. Three outlines
were taken to global routing on the same netlists, with 4 threads each. Taller edge strips made it
worse, because at a fixed density they take cells from the east strip and lengthen the routes along
the strips. A wider east strip cured it.

.. list-table::
   :header-rows: 1

   * - edge strips
     - east strip
     - die (um)
     - global route, edges over capacity
   * - 80.64 um, strips at 40%
     - 447.36 um
     - 3,771.84 x 1,577.52
     - 741, stopped (GRT-0116)
   * - 90.72 um, strips at 40%
     - 398.40 um
     - 3,722.88 x 1,599.36
     - 3,717, stopped
   * - 100.80 um, strips at 40%
     - 351.84 um
     - 3,676.32 x 1,617.84
     - about 7,000, stopped
   * - 80.64 um, east strip at least 480 um
     - 480.00 um
     - 3,804.48 x 1,577.52
     - 55, routed
   * - 80.64 um, strips at 30%
     - 710.40 um
     - 4,034.88 x 1,577.52
     - 22, routed

The strips now hold the top's cells at 30% (``flow/scripts/vfe_top_outline.tcl``, physical design
chapter). The die is 6,365,104 um2, below the goal of 6,950,000 um2 and 7.6% smaller than release
1.0's. With the placement fix of repair-top-1 on top, the final global route of route-top-9 leaves a
single edge over capacity and detailed routing ends with no violation. The 480 um variant was not
taken further, and no variant was timed beyond global routing's repair.
