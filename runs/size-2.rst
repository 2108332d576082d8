size-2: hold cells of the branch
================================

Where they are
--------------

route-branch-6 carries 1,347 hold cells. Counted at the pin that each chain delays
(``scripts/size_table.py --holds``), fewer than a third are at the SRAMs:

.. list-table::
   :header-rows: 1

   * - pin
     - hold cells, route-branch-6
   * - flop scan inputs (``SCD``, the shift paths)
     - 466
   * - SRAM data, address and enable inputs
     - 414
   * - flop data inputs
     - 253
   * - output ports
     - 171
   * - logic inputs
     - 43

Why
---

At the SRAMs the cause is the macro's own hold time, not its clock. The SRAM clock pins arrive with
the flops that launch into them, and the library asks for far more hold than a flop's clock to
output gives. One of the worst pins at the fast corner, after the ECO:

::

   0.712 ^ u_dbuf.pending_word[10]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   0.850 ^ u_dbuf.pending_word[10]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   1.092 ^ hold8327/X (sg13g2_dlygate4sd3_1)
   1.334 ^ hold8328/X (sg13g2_dlygate4sd3_1)
   1.334 ^ u_dbuf.u_sram.u_macro/A_DIN[10] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   ...
   0.723 ^ u_dbuf.u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.386   1.142   library hold time
           0.192   slack (MET)

Taking the hold cells' own delay off each of the 162 SRAM input paths leaves a slack of -0.19 ns
(median) to -0.29 ns at the fast corner and -0.43 ns to -0.73 ns at the slow one, where the library's
hold time is 0.94 to 1.38 ns. Every data and address pin therefore needs one or two delay cells
whatever the margin.

Most of the other 933 cells sat on paths that already met hold. The repairs after the tree, after
global routing and in the ECO stage kept 0.1 ns in hand (``HOLD_SLACK_MARGIN``), a margin set when
the flow's wire estimate and sign-off's extraction differed. The ECO stage now extracts as sign-off
does and reads its hold slack within 2 ps. The place-and-route tool's hold repair also pads ends that
meet the margin narrowly: at a margin of 0.05 ns the ECO found no hold violation and still added
345 cells, for 1 ps of slack.

Fix
---

The branch keeps 0.05 ns of hold in hand (``flow/vfe_branch/config.mk``), and the ECO's hold repair
leaves alone the ends that already meet the margin (an option of the tool, set in ``tools/flow.mk``;
``flow/scripts/eco_repair.tcl`` passes it on). The run with the new margin started from the
placement of route-branch-6 and went through the rest of the flow (``make eco-branch``, 2 threads),
and size-2 ran the ECO stage again on its routed database with the new option (4 threads), which is
what the flow now does from the placement on.

.. list-table::
   :header-rows: 1

   * - figure, after the ECO
     - route-branch-6
     - margin 0.05 ns
     - size-2: margin 0.05 ns, met ends left alone
   * - hold cells
     - 1,347
     - 746
     - 379
   * - at SRAM inputs / flop scan inputs / flop data inputs / ports
     - 414 / 466 / 253 / 171
     - 344 / 98 / 184 / 110
     - 264 / 4 / 104 / 0
   * - hold cells added by the ECO, func + shift
     - 838 + 99
     - 345 + 22
     - 0 + 0
   * - cells as placed, fill aside
     - 39,247
     - 38,652
     - 38,285
   * - standard cell area (um2)
     - 694,518
     - 689,746
     - 687,128
   * - setup slack, func (ns)
     - +0.153
     - +0.267
     - +0.307
   * - hold slack, func / shift (ns)
     - +0.123 / +0.144
     - +0.055 / +0.114
     - +0.053 / +0.059
   * - slew, capacitance, fanout violators; router violations
     - 0; 0
     - 0; 0
     - 0; 0

The recovery costs hold slack, which falls from +0.123 to +0.053 ns in the functional mode and from
+0.144 to +0.059 ns in the shift mode, and gains setup slack, +0.307 ns against +0.153 ns, since
fewer delay cells load the paths. Setup is the ECO's own figure, with ``scan_en`` timed as a core
input. The clock tree, ties and repair buffers are unchanged (1,107, 904 and 3,417 against 3,411).

``signoff run signoff/vfe_branch.toml --only slack,electrical`` on this layout passed both checks
(42 of 42 slack items, 19 of 19 electrical items):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow / typical / fast (ns)
     - hold, slow / typical / fast (ns)
   * - func
     - +0.378 / +0.785 / +1.001
     - +0.120 / +0.081 / +0.044
   * - shift
     - +15.773 / +16.930 / +17.597
     - +0.213 / +0.102 / +0.044

Sign-off reads 9 ps less hold than the ECO at the fast corner (+0.044 against +0.053 ns), within
the margin. Not run on this layout: the other sign-off checks and flat timing through the
hierarchy. The top built on this branch is in ``size-5.rst``.
