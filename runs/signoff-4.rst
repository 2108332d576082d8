signoff-4: whole sign-off runs of release 1.1, recorded
=======================================================

The sign-off command ran at both levels, every check, with ``--record``, on the layouts of route-9
(built from an empty build folder on the layout inputs of 07c94ef) at commits 9209f99 (branch) and
26064f5 (top, with the hand-off views of those layouts committed). The recorded figures are in
``runs/signoff.csv``; the command refuses ``--record`` in a release run, so these runs set the
figures that the release compares with.

::

    SIGNOFF PASS vfe_branch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS vfe_top: 31 passed; not applicable: frozen, faults, record

The branch ran in a checkout that had no locked limits beside it, so its lock check was not
applicable there. The lock passes in the release run, which checks it at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - vfe_branch, 1.0 (release-1)
     - vfe_branch, 1.1
     - vfe_top, 1.0 (release-1)
     - vfe_top, 1.1
   * - setup / hold slack (ns)
     - +0.378 / +0.044
     - +0.337 / +0.050
     - +0.251 / +0.066
     - +0.382 / +0.090
   * - cells as synthesized
     - 33,676
     - 26,734
     - 36,909
     - 32,813
   * - die area (um2)
     - 1,331,199
     - 1,137,469
     - 6,890,935
     - 6,365,104
   * - power on the workload, typical corner (mW)
     - 43.1
     - 33.7
     - 216.2
     - 176.3
   * - static IR drop
     - 0.084%
     - 0.086%
     - 0.120%
     - 0.131%
   * - clock skew at the registers (ns)
     - n/a
     - 0.11
     - n/a
     - 0.49
   * - coverage, lines / branches
     - 97.9% / 98.0%
     - 97.8% / 98.0%
     - 97.4% / 97.6%
     - 97.5% / 97.7%
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 15 of 20
     - 27 of 30 / 16 of 20
     - 26 of 30 / 17 of 20

The top's mutant draw met its bar of 26 exactly in this run. The drop case of run mutants-3, which
catches a 27th, came after it and is in the release commit. Both runs passed the rtl check with the
``[[retimed]]`` entries of commit 194d795, and the top's ``[[rebuilt]]`` check held all 15 committed
hand-off views.
