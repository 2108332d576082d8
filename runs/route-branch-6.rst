route-branch-6: the branch on the frozen RTL, with the ECO stage
================================================================

The branch was synthesized again from the RTL of commit ef8115a, in which three table reads stay
inside their tables, and taken from the floorplan to GDS by the unchanged flow (``make gds-branch``,
8 threads, about 3 minutes). The routed database then went through the new ECO stage
(``make eco-branch``), which is now the flow's last stage at both levels.

The ECO stage
-------------

The stage reads the routed database, extracts it as sign-off does and repairs slew, capacitance,
setup and hold against those parasitics. The extraction takes the kit's rules with 20 ohm a cut on
Via1 to Via4, where the kit's flow settings have 2 ohm, and scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one, as the sign-off command's SPEF headers show. Every cell that
stood before the repair is locked during legalization, so only new and resized cells move, and
only the nets at those cells are routed again.

On the branch, the routed database met setup but missed hold at the fast corner with the extracted
parasitics, on SRAM inputs that the flow's own estimate had passed:

::

  == before the ECO
  worst slack max 0.153
  worst slack min -0.012
  [INFO RSZ-0046] Found 121 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 838 hold buffers.
  ECO: 838 cells added, 1656 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  == after the ECO
  worst slack max 0.153
  worst slack min 0.123

The stage's setup figure includes ``scan_en`` as a core input, as the flow times it so that shift
paths get hold repair. Sign-off holds ``scan_en`` at 0 in the functional mode.

Results
-------

``signoff run signoff/vfe_branch.toml --only slack,electrical,clocks`` on the ECO's database passed
all three checks (42 of 42 slack items, 19 of 19 electrical items). The flow check, which now
extracts the same way, agrees with sign-off within 2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - route-branch-5 (sign-off)
     - route-branch-6 (sign-off)
     - route-branch-6 (flow check)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.109 / +0.653 / +0.948
     - +0.237 / +0.707 / +0.944
     - +0.239 (worst corner)
   * - hold slack, func, slow / typical / fast (ns)
     - +0.223 / +0.133 / +0.079
     - +0.302 / +0.201 / +0.122
     - +0.122 (worst corner)
   * - hold slack, shift, fast (ns)
     - n/a
     - +0.143
     - n/a
   * - clock insertion delay at slow, skew (ns)
     - 1.73, 0.159
     - 1.78, 0.215
     - n/a
   * - port skew (ns), clock slew (ps)
     - 0.060, 59
     - 0.116, 48
     - n/a
   * - cells as placed, fill aside
     - n/a
     - 39,151 (38,313 before the ECO)
     - n/a
   * - router violations
     - 0
     - 0
     - 0

The earlier pending row ``vfe_branch_flow_hold`` (-0.153 ns by the flow check's old extraction) is
closed: with the extraction settings of sign-off, the flow check and sign-off read the same hold
slack. Of the 39,151 placed cells, 5,728 are flops, 904 are tie cells for flops without a reset,
1,289 are hold delay cells, 3,577 are repair buffers and 1,107 belong to the clock tree.
