release-1: release 1.0 from a fresh checkout of 80c2c9f
=======================================================

Commit 80c2c9f was checked out into a new working tree with an empty build folder. The layout stages
ran there first as ``make eco-branch views-branch eco-top NUM_CORES=8`` on commit 01cc661, whose
layout inputs equal the release commit's, and gave final DEF files and netlists identical, below
their headers, to those of route-8. On the release commit, ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` then found every layout stage up to date by content and ran the project's
checks and both whole sign-off runs with the release bars.

A first attempt with ``--release --record`` stopped at once, since the sign-off command does not write
the record in a release run. ``runs/signoff.csv`` was renewed beforehand by ``signoff run ... --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals --record`` on the same layouts
(commit 80c2c9f). The top's power check needs the branch's whole report, which did not exist yet, so
the top's power figure stayed at 217.6 mW from signoff-top-2. The release run read 216.2 mW, within
the record's 2%.

Sign-off
--------

::

  SIGNOFF PASS vfe_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS vfe_top: 32 passed; not applicable: frozen, faults

.. list-table::
   :header-rows: 1

   * - figure
     - vfe_branch
     - vfe_top
   * - setup / hold slack (ns)
     - +0.378 / +0.044
     - +0.251 / +0.066
   * - die area (um2), goal
     - 1,331,199, at most 1,340,000
     - 6,890,935, at most 6,950,000
   * - cells as placed (sign-off's count)
     - 38,285
     - 43,521 with 817 antenna diodes; 165,949 logic cells at all levels
   * - clock latency / skew (ns)
     - 1.780 / 0.196
     - 2.971 / 0.366 (the top's own registers)
   * - power on the workload (mW), IR drop
     - 43.1, 0.084%
     - 216.2, 0.120%
   * - coverage, lines / branches
     - 97.9% / 98.0%
     - 97.4% / 97.6%
   * - mutants caught, all / control
     - 90% / 80%
     - 90% / 80%
   * - hand-off views held by ``[[rebuilt]]``
     - n/a
     - 15 of 15

Project checks
--------------

The rules, rail and floorplan checks of both levels passed before the sign-off runs, every rule at
zero with the top's clock ports counted. ``make handoff`` wrote the views between the two sign-off
runs and its abstract, rules and model checks read as in handoff-2. After them:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR split
     - PASS
   * - flat timing, slow corner
     - setup +0.118 ns, hold +0.120 ns, insertion 3.41 ns, skew 0.43 ns (``core_clk``)
   * - flat timing, fast corner
     - setup +1.845 ns, hold +0.051 ns, insertion 1.56 ns, skew 0.20 ns
   * - scan shift
     - PASS, branch 8 chains of 716, top 40 chains, the longest 727
   * - four-state
     - PASS at both levels
   * - equivalence
     - PASS at both levels: each ECO netlist (``eco/results/6_final``) was proved equal to the RTL
   * - field runs
     - ``field_slow`` and ``field_dead`` pass, ``field_fast`` fails on the two listed waveform blocks (0.482 and 0.454 rms), with figures equal to field-1's to the last digit

``make signoff`` therefore ended with exit 2, on ``make field-runs`` alone, the miss that
``signoff/pending`` lists. Every other step passed.

The equivalence step of this run proved the placed netlist (``results/3_6_place_repair``), not the
ECO's: the target picked the newest database by date, and ``make signoff`` had built the floorplan
check's placement after the ECO in the fresh checkout. Both proofs said EQUIVALENT (exit 0) for that
netlist. The target now takes the ECO's final database (commit ac1299c), and ``make
equivalence-branch equivalence-top`` ran again on the release build at that commit. Both targets
passed, each proving its level's ECO netlist (``eco/results/6_final``) equal to the RTL.

Not run at the release: CI, ``make records`` (its pictures, records-2, are of the same layouts), the
reference model against the field runs, and any chip-level flow reading the hand-off views.
