size-3: the SRAM clock pins ahead of their launching flops
==========================================================

The SRAM inputs need delay because of the macro's hold time (``size-2.rst``). A clock that reaches
the SRAM earlier than the flops that launch into it takes the place of that delay. A hook run after
the tree, before the timing repair, moved each SRAM clock pin up its branch to the nearest net of the same polarity that arrives at least 0.3 ns earlier at the slow corner, and
removed the leaf cells left without a load:

::

  SRAM clock u_corr.port\[0\].u_sram.u_macro: on clknet_14_9_0_core_clk, slow 1.682 to 1.402 ns, fast 0.647 to 0.542 ns
  SRAM clock u_corr.port\[1\].u_sram.u_macro: on clknet_14_6__f_core_clk, slow 1.694 to 1.396 ns, fast 0.654 to 0.541 ns
  SRAM clock u_dbuf.u_sram.u_macro: on clknet_leaf_1_core_clk, slow 1.694 to 1.327 ns, fast 0.656 to 0.520 ns

The run took the placement of route-branch-6 with the hold margin of 0.05 ns and no other change,
and is compared with the run of that margin alone (``size-2.rst``).

.. list-table::
   :header-rows: 1

   * - figure, after the ECO
     - margin 0.05 ns
     - margin 0.05 ns, SRAM clocks 0.3 ns ahead
   * - hold cells
     - 746
     - 701
   * - at SRAM inputs / flop data inputs
     - 344 / 184
     - 268 / 222
   * - clock tree cells
     - 1,107
     - 1,101
   * - cells as placed, fill aside
     - 38,652
     - 38,586
   * - setup slack, func (ns)
     - +0.267
     - +0.312
   * - hold slack, func / shift (ns)
     - +0.055 / +0.114
     - +0.084 / +0.101

The advance saves 76 delay cells at the SRAMs, but 38 more went to flop data inputs, and the layout
is 66 cells smaller in all. Covering the whole need
would take an advance of about 0.8 ns at the slow corner. The flat skew through the hierarchy
counts every SRAM clock pin and was 0.405 ns on route-top-6 against its limit of 0.7 ns, so no
advance much beyond 0.3 ns fits, and the partition's timing view, whose insertion range the top's
tree balances against, would move with the SRAM pins. The hook was not committed.
