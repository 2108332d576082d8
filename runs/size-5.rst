size-5: the top on the branch of size-2
=======================================

The branch's views were written again from the ECO database of ``size-2.rst`` and the top was
synthesized and taken through the whole flow on them (``make views-branch eco-top``, 4 threads, at
commit b0bd5bb, which holds the branch's hold margin and the ECO's hold option). For comparison
the same commit built the top once more on the views of route-branch-6, whose branch is unchanged
by the commits since.

.. list-table::
   :header-rows: 1

   * - figure, after the top's ECO
     - top on the route-branch-6 views
     - size-5, top on the size-2 views
   * - cells as synthesized
     - 36,951
     - 36,909
   * - cells as placed, fill and antenna diodes aside
     - 43,597
     - 42,704
   * - hold cells / repair buffers / gates rebuilt by repair
     - 301 / 5,565 / 862
     - 496 / 4,256 / 594
   * - clock tree cells
     - 885
     - 972
   * - median clock arrival of the top's registers, slow (ns)
     - 3.492
     - 3.155
   * - setup slack, func, with ``scan_en`` timed as a core input (ns)
     - +0.246
     - -0.230
   * - hold slack, func / shift (ns)
     - +0.103 / +0.103
     - +0.106 / +0.106
   * - router violations
     - 0
     - 0

The branch's view hardly moved: its ``scan_en`` setup time rose by 0.02 ns and its insertion
range by under 0.02 ns. The top's own netlist and placement came out differently from it, and
the two layouts differ by more than the branch does (the tree, the repair buffers and the rebuilt
gates). The one path that misses in size-5 is the top's ``scan_en`` port to ``u_branch2/scan_en``:

::

   3.209 ^ u_rx0_comb.u_weight.remainder[6]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   1.000    4.209 ^ input external delay
   6.001 ^ u_branch2/scan_en (vfe_branch)
   9.065 ^ u_branch2/core_clk (vfe_branch)
  -3.061    5.771   library setup time
           -0.230   slack (VIOLATED)

The flow times ``scan_en`` as a core input with 1.0 ns of input delay in the functional mode, so
that the shift paths get hold repair. Sign-off holds ``scan_en`` at 0 in that mode and gives it
20 ns in the shift mode, so it times no such path, and every other path meets setup. The miss
comes from the top's own ``scan_en`` tree of 1.79 ns across the die to the south row and from the
partition clock pins, which the tree's balance put 0.15 ns earlier against the top's registers
than in the other build. The recovery thus costs the flow's setup figure on this one path. The
top came out 893 cells smaller as well, mostly in repair buffers and rebuilt gates, which owes more
to the different netlist and placement than to the branch.

``signoff run signoff/vfe_top.toml --only slack,electrical`` on the size-5 layout, with the size-2
branch's views, passed both checks (48 of 48 slack items, 19 of 19 electrical items): setup +0.251 ns
(slow, func) and hold +0.066 ns (fast, both modes). Not run: the other sign-off checks and flat
timing through the hierarchy.
