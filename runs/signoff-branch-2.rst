signoff-branch-2: whole sign-off of the branch on the frozen RTL
================================================================

``signoff run signoff/vfe_branch.toml -j 8`` on route-branch-6 (the ECO's ``6_final.def`` and
``6_final.gds``, both ECO passes in) ran every check in 28 minutes, from a clean checkout of commit
f8069d4. Every check passed but two. ``mutants`` is open on its pending row, and ``record`` failed
because the workload's power moved by more than 2% from the figure recorded on route-branch-5
(43.35 mW against 39.67 mW, after 937 hold buffers and the new netlist). The figures were recorded
again afterwards (``--record``, see below).

::

  PASS  bench        15 of 15 items passed, 789 s
  PASS  coverage     3 of 3 items passed, 895 s
  PASS  lvs          11 of 11 items passed, 1079 s
  PASS  rtl          7 of 7 items passed, 1113 s
  PASS  drc          3 of 3 items passed, 1173 s
  PASS  power        3 of 3 items passed, 1181 s
  PASS  gatesim      24 of 24 items passed, 1238 s
  PASS  ir           2 of 2 items passed, 1372 s
  OPEN  mutants      1 of 2 items passed, 1667 s
        fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
  FAIL  record       15 of 16 items passed, 0 s
        fail power_mw: 43.346, recorded as 39.667 (within 0.793)
  SIGNOFF FAIL vfe_branch (not signed off): 27 passed; failed: record; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-branch-1 (route-branch-3)
     - signoff-branch-2 (route-branch-6)
   * - setup slack, func, slow / typical / fast (ns)
     - +0.327 / +0.731 / +0.958
     - +0.081 / +0.584 / +0.865
   * - hold slack, func, slow / typical / fast (ns)
     - +0.171 / +0.078 / +0.024
     - +0.319 / +0.201 / +0.122
   * - hold slack, shift, slow / typical / fast (ns)
     - n/a
     - +0.349 / +0.232 / +0.144
   * - clock insertion delay (slow), skew, port skew (ns)
     - 1.54, 0.124, 0.062
     - 1.78, 0.218, 0.116
   * - clock slew at the registers (ps)
     - 56
     - 48
   * - cells placed, utilization with the SRAMs
     - 38,763, 84.6%
     - 39,247, 85.6%
   * - wire length (um)
     - 1,373,276
     - 1,379,240
   * - power (workload), static IR drop
     - 40.0 mW, 0.074%
     - 43.3 mW, 0.084% (VDD), 0.073% (VSS)
   * - coverage, lines and branches
     - not run
     - 97.9% (1,095 of 1,119), 96.9% (434 of 448)
   * - mutants caught
     - not run
     - 63.3% (19 of 30)
   * - DRC, LVS, antenna, router violations
     - clean
     - clean, 590 rules of the kit's deck

The worst setup path at the slow corner is the register-bus input ``rb_addr[2]`` into its port
register, against the 6.1 ns port budget. The worst recovery path is the core reset into the
correlator's chain (+0.769 ns). Among the 24 lines left uncovered are the Farrow interpolator's
clipping of its output at 16383 and -16384 and one select of the correlator's lag choice
(``fs_correlator.sv:464``).
