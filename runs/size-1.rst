size-1: sharing the branch's tie cells
======================================

The branch of route-branch-6 holds 904 tie cells. Every IHP flop has a reset pin, so each flop
without a reset in the RTL gets its ``RESET_B`` tied high, and the SRAM wrappers tie the BIST,
mask and delay pins. The floorplan gives every tied pin a tie cell of its own (3,624 of them) and
repair after placement merges the ties of neighbouring loads again. Counted at the loads on the
final layout (``scripts/size_table.py`` and the DEF's nets):

.. list-table::
   :header-rows: 1

   * - loads
     - pins
     - tie cells
   * - ``RESET_B`` of flops without a reset, and 174 ``D`` pins tied
     - 3,189
     - 477, of which 364 drive 8 loads
   * - SRAM pins (``A_BIST_*`` low, ``A_BM`` and ``A_DLY`` high)
     - 427
     - 427, one for each pin

The flops are close to their floor already: 3,189 pins at the fanout limit of 8 need at least 399
ties. The waste is at the SRAMs, whose tied pins sit 5.6 to 11 um apart along the pin edge.

Trial
-----

A hook after global placement gave each tie up to 8 loads within 50 um and moved it to their centre
(3,624 ties down to 524). Repair after placement then split them again:

::

  Tie sharing: sg13g2_tiehi, 3150 loads on 3150 ties now on 443
  Tie sharing: sg13g2_tielo, 466 loads on 466 ties now on 81

and added 378 tie cells where a shared net carried too many pins or too much wire. The placer keeps
the wire of a tie net within half of the net's capacitance, so that a switching neighbour cannot
couple a glitch onto a reset or an SRAM input, and even two SRAM pins 5.6 um apart got a tie each.
Repeated on the placement of route-branch-6 with the hook at reaches of 6, 8, 12, 15 and 30 um, the
count after repair was 912, 906, 928, 941 and 1,057, never below the flow's own 904. Loosening the
placer's wire bound threefold left 830 ties, which is not worth the weaker protection of the reset
pins. The flow keeps its own tie handling, and the hook was not committed.

.. list-table::
   :header-rows: 1

   * - figure, after the ECO
     - route-branch-6
     - size-1 (ties shared at 50 um)
   * - tie cells
     - 904
     - 892
   * - hold cells
     - 1,347
     - 1,052
   * - clock tree cells
     - 1,107
     - 1,599
   * - cells as placed, fill aside
     - 39,247
     - 39,362
   * - setup / hold slack, func (ns)
     - +0.153 / +0.123
     - +0.120 / +0.123
   * - hold slack, shift (ns)
     - +0.144
     - +0.140

The placement that the hook left also made the tree builder cluster its leaves by four or five
sinks in place of seven or eight (1,255 leaf buffers against 809), which cost more than the ties
saved. The same spread of clock tree sizes (982 to 1,599 cells for the same 5,731 sinks) came up in
the trials of ``size-4.rst``.

What would recover these cells is outside the layout: the SRAM wrappers tie 427 pins, and 3,015
flops have no reset. Neither is changed at this freeze.
