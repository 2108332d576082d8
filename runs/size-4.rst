size-4: what the branch's repair buffers drive
==============================================

route-branch-6 carries 3,411 repair buffers, 207 port buffers and 184 gates that repair built
anew. Following each repair buffer back through the buffers before it to the net's own driver:

.. list-table::
   :header-rows: 1

   * - driver of the buffered net
     - repair buffers
     - least for the fanout limit of 8
   * - ``scan_en`` port, to 5,728 scan flops and the clock gates
     - 1,042
     - about 820
   * - ``core_rst_n`` port, to the 2,713 flops with a reset
     - 512
     - 390
   * - gates, mostly enables and selects (432 nets)
     - 1,174
     -
   * - flops with many loads, such as pipeline valid bits and correlator code bits (212 nets)
     - 637
     -
   * - other
     - 46
     -

Nearly half the buffers are the fanout trees of the two test and reset nets, which IHP's fanout
limit of 8 demands on every net. The rest split high-fanout enables and buffer long nets for slew.
They are put in by global placement's timing-driven mode, +2.74% of the cell area, when the
placement is still at 35% overflow, and the question was whether a finished placement needs fewer.

Trials
------

Both trials ran with the tie hook of ``size-1.rst`` as well, so their totals are compared at the
stage they change.

* No repair during global placement (``GPL_KEEP_OVERFLOW = 0``). The repair after placement then
  inserted 2,957 buffers in 742 nets in place of 356: the same trees, built later. The placed
  design had 36,853 cells against 36,753 with the flow's setting, and the detailed router stopped
  on a pin that the legalized placement left without access.
* Only the late repair pass (``GPL_KEEP_OVERFLOW = 0.2``, at 18% overflow). That pass did the whole
  +2.74% itself; the placed design had 36,722 cells, and after the ECO 39,208 with 3,357 repair
  buffers, against 3,411.

Neither changes the count by more than 2%, so the flow keeps its setting. The buffers follow from
the fanout limit, the full scan and the high-fanout enables of the netlist, not from where the cells
stand.

The clock tree varied more than any of these between trials on the same netlist: 982, 1,107 and
1,599 cells for the same 5,731 sinks, as the tree builder formed its leaf clusters from eight sinks
or from four. At least 717 leaf buffers are needed at eight sinks each. Holding the tree to full
leaf clusters is left for a later run, since it changes insertion delay and skew that the top
balances against.
