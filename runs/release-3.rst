release-3: release 1.2
======================

Release 1.2 is commit 7ba7a89. A fresh work tree was checked out at that commit with ``build/``
empty, and the layouts were built there: ``make eco1-cases`` beside ``make
build/flow/vfe_branch/results/3_6_place_repair.odb eco-branch views-branch eco1-branch
eco1-views-branch build/flow/vfe_top/results/3_6_place_repair.odb eco1-top NUM_CORES=8
ECO1_THREADS=8``, which built release 1.1's stages of both levels and then ECO 1 on them in 24
minutes. Both final DEFs equal those of the build that the records and the record runs read, byte
for byte. Then ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release FIELD_JOBS=5`` ran in the same
tree, redid no layout stage, and ran the rules, rail and floorplan checks of both levels, the whole
sign-off of ``vfe_branch_eco1`` with the release bars, ``make handoff``, the whole sign-off of
``vfe_top_eco1`` with the release bars, the IR split, flat timing, the scan shift check, the four-state
check, the equivalence proofs of both ECO netlists, the unit benches on the patched copy and the field
runs. ``make signoff`` ended with exit 2, on the field runs alone.

::

    check_rules: PASS (both levels, clock ports counted), check_rails: PASS, check_floorplan: PASS
    SIGNOFF PASS vfe_branch_eco1: 31 passed; not applicable: rebuilt, levels, faults
    handoff: PASS, the checks of the views read zero
    SIGNOFF PASS vfe_top_eco1: 33 passed; not applicable: faults
    check_ir_split: PASS (0.086 % and 0.131 %, 0.217 % of 3.0 %)
    flat_timing: PASS
    SCAN vfe_branch PASS (8 chains of 564), SCAN vfe_top PASS 40 chains, longest 637
    XCHECK vfe_branch PASS, XCHECK vfe_top PASS
    equivalence-eco1-branch: PASS, the ECO's final netlist equals the patched RTL
    equivalence-eco1-top: PASS, the ECO's final netlist equals the patched RTL
    unit sincos, vector, timing, tracker, weight, correlator: PASS

The field runs of this run were wrong. The field-run make runs on its own (``make -f
tools/field_runs.mk``), and the release commit set its RTL and build folders in the root Makefile
without exporting them, so it built the bench from release 1.1's RTL in ``build/field``. The run was
stopped once that was seen, and none of its figures counts. Commit adad17e exports both, and ``make
field-runs FIELD_JOBS=5`` then ran at that commit on the patched copy of the release build's RTL (the
copy that the patches of the release commit give, unchanged since), in ``build/field-eco1``:

::

    field_fast: PASS      worst blocks 0.404 (rx0), 0.343 (rx1); segment-mean rms 0.034 to 0.039 symbol
    field_slow: PASS      worst blocks 0.356, 0.381; rms 0.034 to 0.037
    field_dead: PASS      worst blocks 0.357, 0.365; rms 0.035
    field_fast.high: FAIL (48 units per level unit) worst blocks 0.660, 0.555, 5,609 and 5,780 slicer errors; rms 0.047 to 0.054
    field_fast.low: PASS  (28 units) worst blocks 0.348, 0.303; rms 0.031 to 0.035
    FIELD RUNS FAIL

Every branch pulls in within 2 to 5 segments with no sample past 0.45 symbol, at every level. The
run at 48 units misses on the pilot loop's level dependence (``signoff/pending``, field_level), the
listed miss. So the release's own checks were not all run at the release commit: the field runs
ran after it, on the same RTL, with the make fix that it lacked.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - figure
     - ``vfe_branch_eco1``
     - ``vfe_top_eco1``
   * - setup / hold slack (ns)
     - +0.172 / +0.050
     - +0.382 / +0.094
   * - power on the workload, typical corner
     - 33.7 mW
     - 176.5 mW
   * - static IR drop
     - 0.086%
     - 0.131%
   * - coverage, lines and branches
     - 97.8% and 97.9%
     - 97.5% and 97.7%
   * - mutants, all and control logic
     - 27 of 30 and 15 of 20 (1 more proved equivalent by the command)
     - 27 of 30 and 17 of 20
   * - frozen: cells added, moved; nets rerouted
     - 149, 0; 264
     - 26, 0
   * - die area
     - 1,137,469 um2
     - 6,365,104 um2

Flat timing through the hierarchy on the release layouts (``make flat-timing-eco1``):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
     - insertion, skew of ``core_clk`` (ns)
   * - slow
     - +0.172
     - +0.159
     - 3.31, 0.665
   * - fast
     - +1.775
     - +0.034
     - 1.55, 0.338

The worst flat hold is now ``scan_out[34]`` at both corners, a port whose register ECO 1 did not
touch. Both sign-off runs compare their figures with those of ``runs/signoff.csv``. The partition's
were recorded on these layouts (timing and layout by ``--record --only timing,layout``, the bench and
size figures by the first gear's whole run, within the record's 2%), and the top's by ``--record
--only bench,size,timing,layout`` and ``--only layout`` with the partition's whole run in place, so
that its power counts. The top's ``[[rebuilt]]`` check held every committed hand-off view to the one
this run wrote.

Not run at the release: CI (ci-3 ran on commit 6196268, whose layout inputs differ from the release
commit's only in two make rules for a clean build), ``make records`` (records-4 is of layouts equal to
these), the reference model against the field runs, the pilot gear of the next ECO, and any chip-level
flow reading the hand-off views.
