signoff-top-2: the top signed off
=================================

``signoff run signoff/vfe_top.toml -j 8 --record`` on route-top-6, the same layout as
signoff-top-1, from a clean checkout of commit 366d7f2, with the partition's signoff-branch-4
report (SIGNOFF PASS) in place. The registers that synthesis merges or renames are listed under
``[[retimed]]``, and the bench is the one that catches 26 of 30 mutants. Every check passed, and
the figures were written to ``runs/signoff.csv``:

::

  PASS  rtl          7 of 7 items passed, 1363 s
  PASS  mutants      2 of 2 items passed, 1690 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS vfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (signoff-top-2)
     - value
   * - setup and hold slack, worst of both modes and every corner (ns)
     - +0.326 and +0.146
   * - top's registers: mean clock arrival at slow, skew (ns)
     - 3.288, 0.306
   * - coverage, lines and branches
     - 97.4%, 97.4%
   * - mutants caught, all and control
     - 86.7% (26 of 30), 70% (14 of 20)
   * - power on the workload, static IR drop
     - 217.6 mW, 0.174%
   * - cells placed at the top, cells at all levels (sign-off's count)
     - 46,251, 166,001
   * - throughput
     - 21.526 MS/s

Flat timing, the rules check, the scan shift and the equivalence proofs on the same databases are
in ``signoff-top-1.rst``. The size target of the requirements (about 138,000 cells) is not met and
stays in ``signoff/pending``, since the sign-off command does not judge it.
