route-top-5: channels blocked for signals, ECO in two passes with rounds
========================================================================

Changes from route-top-4: Metal1 to Metal4 are blocked over the three channels after the grid
(the column channel, the row channel and the west margin beside the rows), the ECO stage makes a
functional pass and a shift pass, and a pass repeats while the extracted layout misses a limit.
The branch under it is route-branch-6 with the same two-pass ECO (99 more hold buffers from the
shift pass, none below zero before it).

::

  Channel blocked on Metal1 to Metal4: (0.00 92.40) to (10.08 1718.64) um
  Channel blocked on Metal1 to Metal4: (1657.44 92.40) to (1667.04 1718.64) um
  Channel blocked on Metal1 to Metal4: (10.08 900.48) to (3314.40 910.56) um

Global routing ended with an overflow of 20 tracks on 20 edges, which the detailed route absorbed
(0 violations). The nets between the strips now run through the east strip. The ECO's functional
pass found 12 slew misses on them before repair (worst 3.92 ns at ``load_slew5109/A``), repaired
them in its first round (218 cells, 514 nets routed again), was left with one capacitance miss of
under 1 fF, and cleared it in its second round:

::

  == before the ECO
  worst slack max 0.182
  worst slack min -0.020
  == after ECO round 1
  worst slack max 0.033
  worst slack min 0.134
  load_slew5072/X                         0.30    0.30   -0.00 (VIOLATED)
  ECO round 2: 17 cells added, 54 nets to route again
  == after the ECO
  worst slack max 0.030
  worst slack min 0.134

The shift pass raised the shift-mode hold from +0.011 ns to +0.134 ns (5 cells).

Sign-off
--------

``signoff run signoff/vfe_top.toml --only slack,electrical,clocks`` passed every slack, electrical
and clock item. Only the four pending rows of route-top-3, which nothing fails under any more,
failed, and they were removed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-top-4
     - route-top-5
   * - setup slack, func, slow / typical / fast (ns)
     - +0.112 / +1.552 / +1.884
     - +0.085 / +1.459 / +1.818
   * - hold slack, func, slow / typical / fast (ns)
     - +0.396 / +0.236 / +0.140
     - +0.405 / +0.240 / +0.139
   * - hold and removal, shift, fast (ns)
     - -0.005 (removal)
     - +0.140
   * - slew and capacitance misses
     - 3 and 0
     - 0 and 0
   * - top's registers: mean clock arrival at slow, skew (ns)
     - 3.019, 0.375
     - 2.968, 0.581

Flat timing
-----------

The flat check (``make flat-timing`` on this run's sign-off netlist and SPEF of the top and
route-branch-6's of the partition) met setup (+0.089 ns) and hold (+0.139 ns) at every corner and
mode, and insertion delay (3.54 ns at slow), but missed the skew limit at the slow corner:

::

  slow func: core_clk late arrival at the flops 2.547 to 3.544 ns
  slow func: core_clk late arrival at the SRAMs 2.535 to 2.959 ns
  FLAT slow func skew_core_clk 1.0093 <= 0.7 MISS

The partitions' flops arrive from 2.55 to about 2.95 ns, and the latest are the top's own
registers in the east strip (``u_rx1_comb.sample_a_q[9]`` at 3.544 ns). The tree builder kept the
top's registers within its 0.3 ns bound at the tree stage (482 ps by its timer, derates in), and
routing spread them to 0.58 ns. route-top-6 builds the top's tree with a bound of 0.15 ns.
