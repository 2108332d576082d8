signoff-branch-3 and -4: the branch signed off
==============================================

Both runs are ``signoff run signoff/vfe_branch.toml -j 8`` on the same layout as signoff-branch-2
(route-branch-6, both ECO passes), each from a clean checkout.

signoff-branch-3 (commit 77efccc) took the recorded figures of route-branch-6 and the first part of
the sharper bench (commit d615856). Every check passed but ``mutants``, which now caught 26 of 30
drawn mutants (86.7%) and failed only because its pending row no longer covered a failure:

::

  FAIL  mutants      2 of 3 items passed, 1617 s
        fail pending/all: nothing fails under the pending row vfe_branch:mutants:all: remove the row
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL vfe_branch (not signed off): 28 passed; failed: mutants

The row was removed, and signoff-branch-4 (commit 366d7f2, the whole bench) passed every check in
24 minutes:

::

  PASS  bench        15 of 15 items passed
  PASS  gatesim      24 of 24 items passed, 1187 s
  PASS  drc          3 of 3 items passed, 1200 s
  PASS  mutants      2 of 2 items passed, 1430 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS vfe_branch: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure (signoff-branch-4)
     - value
   * - setup and hold slack, worst of both modes and every corner (ns)
     - +0.081 and +0.122
   * - clock insertion delay at slow, skew (ns)
     - 1.78, 0.218
   * - coverage, lines and branches
     - 97.9%, 97.5%
   * - mutants caught, all and control
     - 86.7% (26 of 30), 70% (14 of 20)
   * - power on the workload, static IR drop
     - 43.1 mW, 0.084%
   * - cells placed
     - 39,247
   * - throughput
     - 21.526 MS/s
