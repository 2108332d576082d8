flow26-1: both levels with the outline sized on the cells that placement starts from
==================================================================================

Three checks of the flow were weaker than the requirements. The partition's 62% starting
utilization was counted on the synthesized netlist, while the floorplan swaps every flop for its
scan twin (14.5 um2 more a flop) and gives each load of a tie cell a tie cell of its own, so
placement started near 69%. The clock walk of the flow and of the rules check stopped at delay cells
and took an antenna diode for a sink. The ECO stage stopped after three rounds whatever the timing,
and its final summary of both corners in both modes was only printed.

The outlines now count the cells that placement starts from (``flow/scripts/start_area.tcl``), the
floorplan check reads the level's own floorplan DEF and holds the partition within 0.5 points of
62%, and the top's strips keep release 1.1's area at 35.5% of the starting cells, which is 30% of
the synthesized ones. The walks pass every cell with one signal input and one signal output, and a
net is a leaf only where a register, latch, SRAM or partition clock pin hangs on it. The ECO stage
holds its final summary to ``signoff/pending`` and fails on a miss that is not listed.

``make eco-branch views-branch eco-top NUM_CORES=6`` ran twice on the RTL of commit fb021dc, first
with the scan flops counted and the tie cells not, then with both. Each took about 8 minutes.

Results
-------

.. list-table:: Slow corner unless named, the ECO stage's final reading
   :header-rows: 1

   * - figure
     - synthesized netlist (outline only)
     - scan flops counted
     - scan flops and tie cells counted
   * - branch cells and SRAMs as placement starts (um2)
     - 784,075
     - 784,075
     - 784,075
   * - branch die (um2)
     - 1,162,377 (705.60 um high)
     - 1,270,312 (771.12 um high)
     - 1,295,220 (786.24 um high)
   * - branch utilization at the floorplan / after placement
     - 69.2% (computed) / not run
     - 63.2% / not kept
     - 61.9% / 62.2% (62.1% after repair)
   * - top die (um2), against 6,950,000
     - 6,465,510
     - 6,903,175
     - **7,003,700** (3,959.04 x 1,769.04 um)
   * - top cells and partitions at the floorplan
     - not run
     - 84%
     - 83.8%
   * - branch setup / hold, fast hold in shift (ns)
     - not run
     - +0.404 / +0.052, +0.052
     - +0.355 / +0.051, +0.054
   * - top setup / hold, fast hold in shift (ns)
     - not run
     - +0.543 / +0.100, +0.100
     - +0.278 / +0.102, +0.102
   * - cells as placed, branch / top's own
     - not run
     - not kept
     - 31,579 / 40,814 (chip 167,130)
   * - rules, branch / top (clock layers, padding, reserve)
     - not run
     - 0, 0, 0 / 0, 0, 0
     - 0, 0, 0 / 0, 0, 0

The first column is ``scripts/outline.py`` on the same netlists with the old rule. Both levels meet
setup and hold at all four corner and mode pairs, and every figure of the summaries is judged::

  ECO final timing of vfe_branch: PASS
  ECO final timing of vfe_top: PASS

The branch die stays within its 1,340,000 um2. The top follows the partition's height, and at
7,003,700 um2 it misses the specification's 6,950,000 by 0.8%, so it stands in ``signoff/pending``.
Kept at 30% of the starting cells, the strips would give 7,302,597 um2. The top's setup slack fell
from +0.543 to +0.278 ns with the taller partitions.

``make check-branch check-top`` passes at both levels (``starting utilization 61.9% (goal 62%)``),
and so do ``make flow-check-branch flow-check-top`` (setup +0.354 and +0.278 ns, hold +0.051 and
+0.102 ns, no router violation) and the flow check's own cases. The rules check reads 253 clock nets
above the leaf level in the branch and 233 in the top. The top's port-clock step chose a buffer as
its delay cell on all 11 leaves here, so no delay cell stands in these trees.

Seen to fail
------------

The floorplan check on the first layout reads ``FAIL utilization: starting utilization 63.2%``, and
on release 1.3's branch 69.3% (run flow26-2). With ``CHECK_START_DEF`` on a missing file it fails
with ``cannot read the floorplan``.

The ECO stage's judgement on the branch's final summary with the fast shift-mode hold line set to
-0.0150 ns::

  ECO MISS vfe_branch_eco_fast_shift_hold -0.0150 -0.4210 FAIL
  ECO final timing of vfe_branch: FAIL

Make stops with an error there. The judgement fails as well on a summary without the slow shift-mode setup line, and passes once
a row ``vfe_branch_eco_fast_shift_*`` is in the pending list.

Not run
-------

Sign-off, flat timing, scan shift, the four-state check and the equivalence proofs were not run on
these layouts, which are a trial on RTL that is not frozen.
