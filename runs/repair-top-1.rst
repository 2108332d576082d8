repair-top-1: the top's repair buffers by cause
===============================================

The top of release 1.0 carries 4,256 repair buffers and 594 gates rebuilt by repair (run size-5,
built again here as route-8). The size table of the specification, from route-top-6, counts 5,491
and 3,492. We sorted the buffers of the 1.0 build by cause, tried changes of the placement, the
buffer trees, the flow's constraints and the partition's pins, and kept one.

Where the buffers come from
---------------------------

The release layouts were built again from an empty build folder (``make eco-branch views-branch``
and ``make eco-top``, 6 threads), with DEF files identical to route-8's.
``flow/scripts/repair_causes.py`` follows every repair buffer back through the buffers before it to
the net's own driver, which gives 1,505 trees, and names the step that first holds each buffer from
the stage DEF files. In each tree the buffers are counted in this order:

* fanout, up to what the kit's limit of 8 loads needs, (loads - 8) / 7 rounded up;
* wire, up to one buffer for every 944 um of the span of the tree's pins, the median reach of a
  buffered stage on nets with one load; along the strips where the tree reaches a partition pin or a
  port or spans over 1 mm;
* setup, for the rest of the buffers that setup repair put in (before placement, after the tree
  and at global routing);
* slew and load, for the rest.

.. list-table:: Repair buffers of release 1.0 after the ECO, by cause
   :header-rows: 1

   * - cause
     - buffers
     - of these, on ``scan_en`` / on the core reset
   * - fanout
     - 1,792
     - 699 / 192
   * - setup
     - 1,053
     - 165 / 145
   * - slew and load
     - 820
     - 231 / 17
   * - wire along the strips
     - 585
     - 0 / 0
   * - other wire
     - 6
     - 0 / 0
   * - all
     - 4,256
     - 1,095 / 354

The table comes from

::

  python3 flow/scripts/repair_causes.py --def build/flow/vfe_top/eco/results/6_final.def \
    --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
      build/flow/vfe_branch/views/vfe_branch.lef \
    --stage floorplan=build/flow/vfe_top/results/2_floorplan.def \
    --stage resized=build/flow/vfe_top/results/3_place.def \
    --stage "clock tree=build/flow/vfe_top/results/4_cts.def" \
    --stage "global route=build/flow/vfe_top/results/5_route.def"

By step, 283 buffers remain from the setup repair that runs before placement on wire-load models
(613 put in, on ``rebuffer`` names), 1,898 come from the electrical repair after global placement,
1,264 from setup repair after the tree, 719 from global routing's repairs and 92 from the ECO. Every
one of the 594 rebuilt gates comes from setup repair after the tree, and 513 of them stand in the
east strip.

Two nets carry a third of the buffers. ``scan_en`` reaches 4,896 loads over 5.5 mm with 1,095
buffers where the fanout limit needs 699, and the core reset after the synchronizer's test mux
reaches 1,351 loads over 4.8 mm with 354 where 192 would do. The flow times ``scan_en`` as a core
input with 1.0 ns of input delay, so setup repair rebuilds its tree at every stage for the path to
``u_branch2/scan_en``, which sign-off does not time and which 1.0 missed by 0.230 ns after the ECO.
The reset tree runs as a chain of 28 buffers to the far registers of the time bases, rebuilt stage
by stage for recovery and for the partitions' reset pins. Nets of 9 to 199 loads take 1,526 buffers
against a floor of 901, and nets of up to 8 loads 1,281, mostly wire and setup.

The wire buffers along the strips sit on three kinds of net, counted here at global routing. The
result and time-base pins of ``u_branch0`` and ``u_branch2`` take 161, since their east pin group
is 1.7 mm from the east strip. The register bus takes 211, from the partition's control group in
the middle of its edge. The down-converter streams of ``u_branch0`` and ``u_branch2`` take 110 from
the port register to the partition and 52 from the port to the register, because their port
registers stood in the east strip, 3.3 mm from both their port and their partition pin:

::

    - dc_i_port\[0\]\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 3367680 975240 ) FS ;

Global placement leaves about 290 cells on the blocked partitions, and the hook after it
(``flow/scripts/vfe_top_strip_cells.tcl``) moves each to the strip nearest the mean place of the
pins that the cell connects to. That mean counted every pin of ``scan_en``, so each scan flop among
those cells went to the middle of the 5,000 scan flops, in the east strip.

Fix
---

The hook now takes the middle of each net that the cell connects to, one vote a net, with nets of
more than 32 pins left out, and partition pins at their own place rather than the partition's
corner. The down-converter port registers now stand at the west end of their strip, next to both
pins. The rest of the flow is unchanged.

Judged at placement, after the tree and at global routing (a DEF written from each stage's
database, counted by the size table's names), with the same script for each stage
(``flow/scripts/stage_slack.tcl``: functional SDC with ``scan_en`` held at 0 as sign-off reads it,
wires estimated from the placement with the top's fitted parasitics, clocks propagated once the
tree stands):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - repair-top-1
   * - repair buffers after placement / after the tree / after global routing
     - 3,649 / 3,445 / 4,164
     - 3,523 / 3,419 / 5,136
   * - rebuilt gates after the tree
     - 594
     - 385
   * - hold cells after global routing
     - 495
     - 374
   * - cells after global routing
     - 42,611
     - 43,314
   * - buffers on the down-converter streams and their ports, global routing
     - 162
     - 9
   * - global route: wire used (tracks) / overflow of the first route
     - 437,700 / 38,361
     - 373,884 / 25,712
   * - setup / hold after the tree (ns)
     - +0.149 / +0.007
     - +0.466 / +0.102
   * - setup / hold after global routing (ns)
     - +0.271 / +0.007
     - +0.493 / +0.102

The fix was then taken through detailed routing and the ECO (``make eco-top``, 6 threads):

.. list-table::
   :header-rows: 1

   * - figure, after the ECO
     - release 1.0
     - repair-top-1
   * - cells as placed, fill, taps and antenna diodes aside
     - 42,704
     - 43,348
   * - repair buffers / rebuilt gates / hold cells
     - 4,256 / 594 / 496
     - 5,154 / 385 / 390
   * - functional pass, setup / hold (ns)
     - -0.230 (``scan_en``) / +0.106
     - +0.292 / +0.101
   * - shift pass, hold (ns)
     - +0.106
     - +0.101
   * - router violations
     - 0
     - 0
   * - sign-off slack, setup / hold (ns)
     - +0.251 / +0.066
     - +0.423 / +0.093

With the fix the ECO's functional pass meets every path, the flow's own ``scan_en`` path included,
while the top holds 644 cells more than in 1.0. The project's floorplan check passes on the fixed
placement and its rules check on the final DEF (``scripts/check_floorplan.tcl``,
``scripts/check_rules.tcl``). ``signoff run signoff/vfe_top.toml --only slack -j 4``, run in a copy
of the project whose build folder holds the fixed top and the 1.0 partition, passed the slack check
with +0.423 ns of setup (slow corner, ``u_rx0_tb.snap_wr_b[1]`` to ``u_rx0_tb.aligned[12]``) and
+0.093 ns of hold (fast corner, ``scan_in[29]`` to ``u_branch3/scan_in[5]``).

The fix takes 15% off the global route's wire, 126 buffers off the electrical repair and 209 gates
off the rebuilt logic, and gains 0.22 ns of setup and 0.1 ns of hold. The buffers after global
routing rise by 972, all in global routing's setup repair. Its first pass starts on the reset path
to ``u_branch2/core_rst_n`` at -1.304 ns and on ``scan_en``, and rebuilds the two big trees once
more (``scan_en`` 1,196 buffers, reset 419). In 1.0 the same pass started on ``scan_en`` at -0.966
ns and gave up on it at -0.589 ns.

Trials not kept
---------------

Each was run to global routing (``make grt-top`` in a build folder of its own) on the 1.0
netlist and partition, with the fix above in place.

.. list-table::
   :header-rows: 1

   * - trial
     - repair buffers, placement / tree / global route
     - rebuilt gates
     - setup / hold at global route (ns)
   * - planned trees: ``scan_en`` and the core reset split by place into groups of 8 after global
       placement (746 and 194 buffers), no buffering before placement
     - 3,167 / 3,791 / 5,717
     - 709
     - +0.436 / +0.062
   * - ``scan_en`` repaired for hold only in the flow (a setup false path from it under the flow's
       own switch)
     - 3,494 / 3,437 / 5,727
     - 1,803
     - +0.637 / +0.097
   * - both of the above
     - 3,165 / 3,756 / 5,469
     - 1,753
     - +0.399 / +0.099
   * - cells off the partitions to the strip that adds the least wire, in place of the nearest
     - 3,496 / 3,364 / 4,979
     - 3,473
     - +0.423 / +0.104

The planned trees held the electrical repair to 3,167 buffers, but setup repair after the tree and
at global routing rebuilt both trees as before (``scan_en`` 1,113, reset 422), so the plan
does not survive the timing of these nets. In the other trials the pass at global routing started
on the combiners' multipliers (-0.743 ns, ``scan_en`` for hold only) or on the phase trackers' sine
generators (-0.856 ns, least added wire), paths that the placement's estimate had read as met after
the tree, and rebuilt far more logic there.

The partition's register bus pins (``rb_*``, 46 of them) were also moved from the middle of its
outer edge to the west end of its east pin group, next to the time-base and result pins. The
partition then stopped in detailed routing on a pin that the new placement left without access, so
its views were written from its tree stage, and a control with the pins where they are went the
same way. At global routing the register bus took 208 buffers against 234 in the control, and the
global route 6% less wire, while the whole top moved from 5,782 to 4,851 repair buffers and from
+0.536 / +0.102 to +0.640 / -0.023 ns, within the spread above. The saving on the bus is too small
for a new partition layout, and the pins stay.

On release 1.1's netlists
-------------------------

The same comparison on the netlists of release 1.1 (strips at 30%, outline-top-1), both through the
ECO stage with 8 threads and counted by ``scripts/size_table.py``:

.. list-table::
   :header-rows: 1

   * - top, release 1.1
     - cells placed by the mean of every pin
     - cells placed by their nets' middles (route-top-9)
   * - repair buffers
     - 5,015
     - 5,553
   * - logic rebuilt by repair
     - 3,523
     - 560
   * - the top's cells as placed
     - 40,341
     - 39,686
   * - ECO functional pass, setup / hold (ns)
     - +0.392 / +0.103
     - +0.312 / +0.101
   * - sign-off setup / hold (ns)
     - not run
     - +0.382 / +0.090 (signoff-4)

The fix saves 655 cells in all on the smaller top, 2,963 rebuilt gates less against 538 buffers
more, and the down-converter port registers stay by their pins. The hand-off models now meet the
tolerance on the ``dc0`` ports too, whose misfits in release 1.0 sat on about 1 ns of wire between
the pins and their registers (handoff-3). The flow's setup figure is worse with the fix, but the
flow's extraction differs from sign-off's (gap-top-1), and sign-off was run on the fixed layout
only.

What was not checked
--------------------

The fixed layout went through sign-off's slack check only.
The count after global routing moved by up to 1,000 buffers and 3,000 rebuilt gates between
placements that differ in a few hundred cells, so it cannot show a gain or a loss of a few hundred
buffers. The pin trial was not taken past global routing, and its partition was not routed. A
reset tree that reaches the four partition pins first, and a place for the reset synchronizer by
the partitions, are left for the smaller RTL.
