flow20-1: the flow's constraints and extraction as sign-off reads them
=====================================================================

Both levels of the folded RTL (commit e5226eb, release 1.3's RTL) were laid out twice: once with
the flow of that commit, and once with the flow changed so that its constraints and extraction
follow sign-off's. The physical chapter describes the result (Timing in the flow and at sign-off,
Wire parasitics and the ECO stage).

Cause
-----

The flow timed ``scan_en`` as a core input with 1.0 ns of input delay in the functional mode, so
that the shift paths got hold repair there. Sign-off holds it at 0 in that mode and at 1 in the
shift mode, and never times it. Setup repair rebuilt its tree at the tree stage and at global
routing for that path (repair-top-1). The ECO stage extracted with the place-and-route tool's own
extractor, which holds about 2% more capacitance than sign-off's, and read its SDC before the
extraction with both corners loaded, so that one reference register served both corners
(gap-top-1).

Fix
---

* ``scan_en`` is held at 0 in every functional session of the flow. The shift mode leaves it free
  where ``FLOW_SCAN_EN_FREE`` is set: in a shift-mode hold repair after the tree stage
  (``flow/scripts/repair_shift.tcl``) and in the ECO's shift pass, where it is timed against the
  40 ns scan clock. The partition's timing views are still written with it free, so that they keep
  the arcs of the scan ports.
* The tree of ``scan_en`` is held through the timing repair after the tree. Without that, setup
  repair still took out and put back 285 of its cells at the top and 295 in the partition, though
  no timed path runs through them.
* Each ECO pass writes a DEF, extracts it in OpenROAD with sign-off's settings
  (``flow/scripts/extract_layout.tcl``), reads the parasitics and then the SDC, one corner a
  session, and repairs: the design rules at both corners, setup at the slow corner, hold at the
  fast corner, then shift-mode hold. After each round the layout is timed as sign-off times it
  (``flow/scripts/level_timing.tcl``). The partition's views read the final extraction.

Runs
----

The baseline is the flow of e5226eb, run from an empty build folder in a copy of that commit
(``make eco-branch views-branch eco-top NUM_CORES=6``, 12 minutes). The result is the flow of commit
f74ac0f (``make eco-top NUM_CORES=6``, which took the partition from its tree stage and the top from
synthesis). The repair buffers are counted by ``flow/scripts/repair_causes.py`` on each final DEF,
with the stage DEF files for the step, and sorted by the net that each tree starts from.

.. list-table:: Repair buffers of the top after the ECO, by cause and net
   :header-rows: 1

   * - cause
     - baseline: ``scan_en``
     - baseline: other nets
     - flow20-1: ``scan_en``
     - flow20-1: other nets
   * - fanout
     - 644
     - 1,175
     - 653
     - 1,190
   * - setup
     - 347
     - 1,458
     - 0
     - 2,281
   * - slew and load
     - 134
     - 685
     - 202
     - 622
   * - wire along the strips
     - 0
     - 406
     - 0
     - 403
   * - other wire
     - 0
     - 0
     - 0
     - 2
   * - all
     - 1,125
     - 3,724
     - 855
     - 4,498

By step, the baseline's ``scan_en`` tree took 500 buffers at placement, 318 from the repair after the
tree and 307 from the repair at global routing. Now it takes 823 at placement, none after the tree and
32 at global routing, all from the electrical repair. The top's other nets gained 803 buffers at
global routing, where setup repair started at -0.815 ns on 258 ends (``u_weight.total[16]``)
against -1.171 ns on 312 in the baseline, and inserted 2,637 buffers against 1,807 to end at
+0.059 ns rather than +0.205 ns. The top holds 41,140 cells (fill, taps and antenna diodes aside)
against 39,869.

In the partition the script names the electrical repair's ``rebuffer`` cells as setup, so its
table is given by step. ``scan_en`` took 741, 12 and 46 buffers at placement, after the tree and at
global routing in the baseline, and 777, 0 and 53 now. The partition gains nothing in buffers
from the change, since setup repair had rebuilt little of its ``scan_en`` tree before. Its other
nets rose from 2,183 to 2,545 repair buffers, 337 of the difference at global routing.

.. list-table:: Setup and hold (ns): the flow's last reading and sign-off's
   :header-rows: 1

   * - level, reading
     - baseline
     - flow20-1
   * - partition, the ECO's own
     - +0.390 / +0.051
     - +0.3843 / +0.0506
   * - partition, sign-off's extraction and sessions
     - +0.4835 / +0.0482 (``level_timing.tcl``)
     - +0.38428 / +0.050574 (sign-off)
   * - top, the ECO's own
     - +0.465 / +0.102
     - +0.8476 / +0.1013
   * - top, sign-off's extraction and sessions
     - +0.5450 / +0.1062 (``level_timing.tcl``)
     - +0.84758 / +0.10133 (sign-off)

The baseline's partition met hold by 48 ps against the margin of 50 ps that its ECO believed it
kept, and its setup reading was 93 ps off. The ECO's reading now equals sign-off's at both levels.

::

    signoff run signoff/vfe_branch.toml --only slack,electrical -j 3 --out build/so-branch-2
    PASS  electrical   19 of 19 items passed, 128 s
    PASS  slack        42 of 42 items passed, 128 s
    figures: period_ns=7.742 setup_slack_ns=0.38428 hold_slack_ns=0.050574

    signoff run signoff/vfe_top.toml --only slack,electrical -j 3 --out build/so-top-2
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed, 180 s
    figures: period_ns=7.742 setup_slack_ns=0.84758 hold_slack_ns=0.10133

    ECO slow and fast corner, vfe_top_func: 13 cells added or changed, 19 nets to route again
    ECO slow corner, vfe_top_func: 0 cells added or changed, 0 nets to route again
    ECO fast corner, vfe_top_func: 53 cells added or changed, 105 nets to route again
    ECO fast corner, vfe_top_shift: 2 cells added or changed, 4 nets to route again

The partition's ECO changed no cell. Both detailed routes ended with no violation and global
routing with one track of overflow at each level. In the shift mode with ``scan_en`` free, the
partition's ``scan_en`` meets the scan clock by 13.79 ns at the slow corner and holds by 0.080 ns at
the fast one (``u_dbuf.u_sram.u_capture_gate`` and ``rb_wdata_reg[0]``), and the top's by 12.49 ns
(``u_branch2/scan_en``) and 0.249 ns (``u_rx0_pt.u_sincos.z_next_step[21]``).

The flow's scripts were then reworded without changing a command (commit a6334b2), and ``make eco-top``
rebuilt both levels' tree stages and ECO stages from that commit, ending with final DEF files equal
to these below their header.

What failed on the way
----------------------

* The first ECO of the top repaired the design rules at the slow corner alone and put in 5,765
  buffers on 4,879 nets, nearly all for "nets into or over blocks that need sharper edges", which
  the place-and-route tool asks for on its own and no limit does. With both corners loaded it found
  15. The design pass runs with both corners; only the timing passes run one corner a session.
* The partition's first detailed route stopped with DRT-0073 on ``_36973_/A2``, whose pin the
  legalization had left 0.43 um past a rail's Metal2 jog. The route hook now counts a pin as shut
  within 0.5 um of a jog.
* The first hold of the ``scan_en`` tree followed buffers only, and the partition's tree is built
  of inverters, so 295 of its cells were still rebuilt; the hold now follows both.

Not checked here
----------------

The baseline was not run through sign-off; its sign-off reading above comes from the same
extraction and sessions in OpenROAD (``flow/scripts/level_timing.tcl`` on ``extract_layout.tcl``'s
output). The rules, rails, equivalence and scan checks ran in CI's flow path on the same commit's
layouts (flow20-3). Whole sign-off runs, hand-off views and the records of paths and pictures were
not run on these layouts.
