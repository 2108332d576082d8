route-top-6: the partitions' clock pins delayed to the top's registers
======================================================================

Cause
-----

On route-top-5 flat timing read 1.01 ns of skew at the slow corner. With the tree's skew bound
tightened from 0.3 to 0.15 ns the top's own registers spread over 0.32 ns in place of 0.58 ns
(sign-off clocks check), but the flat skew was still 0.81 ns. Arrivals at the slow corner, from the
sign-off netlist and SPEF of that run:

.. list-table::
   :header-rows: 1

   * - clock pins
     - late arrival (ns)
   * - ``u_branch0`` to ``u_branch3`` clock pins
     - 1.28, 1.41, 1.33, 1.39
   * - the partitions' flops (pin plus 1.65 to 1.89 ns of the view, derated)
     - about 3.0 to 3.4
   * - the top's 5,088 registers on ``core_clk``, 5% / median / 95%
     - 3.51 / 3.57 / 3.80

The tree builder balances a partition's clock pin by the insertion delay of its view, and the
partitions' flops came out about 0.4 ns ahead of the top's registers.

Fix
---

The step after the tree (``flow/scripts/top_post_cts.tcl``) now reads the middle of the view's
insertion range (``min_clock_tree_path`` and ``max_clock_tree_path``, 1.770 ns at slow) and puts
``sg13g2_buf_2`` cells in front of each partition's clock pin until the pin's arrival plus that
figure reaches, within 60 ps, the median arrival of the top's registers:

::

  Top registers on core_clk: 5088, median clock arrival 3.450 ns; partition insertion 1.770 ns
  Clock pin of u_branch0: 5 buffers, flops at 3.408 ns
  Clock pin of u_branch1: 4 buffers, flops at 3.404 ns
  Clock pin of u_branch2: 5 buffers, flops at 3.461 ns
  Clock pin of u_branch3: 5 buffers, flops at 3.462 ns

The rest of the flow ran unchanged (``make eco-top``). The ECO's functional pass went from -0.031
to +0.242 ns of setup and its shift pass from -0.003 to +0.146 ns of hold.

Flat timing
-----------

``make flat-timing`` on the ECO database (a netlist written from it with the antenna diodes in,
and the ECO's own extraction, which is made as sign-off makes it) and the partition's sign-off
netlist and SPEF of signoff-branch-2:

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup WNS (ns)
     - hold WNS (ns)
     - insertion (ns)
     - skew (ns)
   * - slow, func
     - +0.127
     - +0.319
     - 3.756
     - 0.405
   * - slow, shift
     - +15.617
     - +0.349
     - 3.756
     - 0.405
   * - fast, func
     - +1.782
     - +0.122
     - 1.714
     - 0.195
   * - fast, shift
     - +19.954
     - +0.144
     - 1.714
     - 0.195

Every figure is within its limit (insertion at most 5.1 ns, skew at most 0.7 ns). The same check
on the sign-off netlist and SPEF of the whole run is in ``signoff-top-1.rst``.
