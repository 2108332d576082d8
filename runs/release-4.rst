release-4: release 1.3
======================

Release 1.3 is commit ce897a0. A fresh work tree was checked out at that commit with ``build/``
empty, and the layouts were built there: ``make eco1-cases`` beside ``make
build/flow/vfe_branch/results/3_6_place_repair.odb eco-branch views-branch eco1-branch
eco1-views-branch build/flow/vfe_top/results/3_6_place_repair.odb eco1-top NUM_CORES=8
ECO1_THREADS=4``, which built release 1.1's stages of both levels and then ECO 1 on them in 26
minutes. Both final DEFs equal those of the build that the records, the record runs and records-5
read, byte for byte, and so do those of an earlier build at commit 79b4c28, which lacks only the
changed cases. Then ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release FIELD_JOBS=5`` ran in the same
tree, redid no layout stage, and ran the rules, rail and floorplan checks of both levels, the whole
sign-off of ``vfe_branch_eco1`` with the release bars, ``make handoff``, the whole sign-off of
``vfe_top_eco1`` with the release bars, the IR split, flat timing, the scan shift check, the four-state
check, the equivalence proofs of both ECO netlists, the unit benches on the patched copy and the six
field runs. ``make signoff`` ended with exit 0 after 75 minutes.

::

    check_rules: PASS (both levels, clock ports counted), check_rails: PASS, check_floorplan: PASS
    SIGNOFF PASS vfe_branch_eco1: 31 passed; not applicable: rebuilt, levels, faults
    handoff: PASS, the checks of the views read zero
    SIGNOFF PASS vfe_top_eco1: 33 passed; not applicable: faults
    check_ir_split: PASS
    flat_timing: PASS (slow setup +0.2145, fast hold +0.0335, insertion 3.3229, skew 0.6755 <= 0.7)
    SCAN vfe_branch PASS 8 chains, longest 576, SCAN vfe_top PASS 40 chains, longest 637
    XCHECK vfe_branch PASS, XCHECK vfe_top PASS
    equivalence-eco1-branch: PASS, the ECO's final netlist equals the patched RTL
    equivalence-eco1-top: PASS, the ECO's final netlist equals the patched RTL
    unit sincos, vector, timing, tracker, weight, correlator, pilot: PASS
    FIELD RUNS PASS (six runs)

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - figure
     - ``vfe_branch_eco1``
     - ``vfe_top_eco1``
   * - setup / hold slack (ns)
     - +0.215 / +0.050
     - +0.382 / +0.094
   * - power on the workload, typical corner (mW)
     - 33.8
     - 176.8
   * - static IR drop
     - 0.086%
     - 0.131%
   * - line and branch coverage
     - 97.9%, 97.6%
     - 97.5%, 97.5%
   * - mutants caught, all and in control logic
     - 28 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - cells added, moved (ECO goals)
     - 266, 0
     - 26, 0

.. list-table:: Field runs of the release run, worst waveform block of output field 3 (bound 0.45)
   :header-rows: 1

   * - run
     - units per level unit
     - rx0
     - rx1
   * - ``field_fast``
     - 32
     - 0.217
     - 0.233
   * - ``field_slow``
     - 32
     - 0.218
     - 0.263
   * - ``field_dead``
     - 32
     - 0.220
     - 0.224
   * - ``field_fast.low``
     - 28
     - 0.192
     - 0.209
   * - ``field_fast.level40``
     - 40
     - 0.268
     - 0.274
   * - ``field_fast.high``
     - 48
     - 0.348
     - 0.346

Every live branch pulls in within 2 to 5 segments of its first detector error with no sample past
0.45 symbol. The figures equal those of run pilot-gear-2 on the same RTL.

Against release 1.2 (release-3) the partition's setup slack rises from +0.172 to +0.215 ns, because the
second edit's repair rebuilt the timing gear's gain selection and the worst path moved to the
proportional gain (records-5). The flat skew at the slow corner rises from 0.665 to 0.676 ns against
the limit of 0.7. Mutants: the branch now catches 25 and 90 by the changed ``parity`` and
``window_edge`` cases (mutants-5), and the top catches 101 (100 in release 1.2's draw) but not its new
5, the pilot gear's saturated integral shift, which the locked bench cannot reach and the pilot gear's
unit bench catches (pilot-gear-2).

CI passed on the record commit d5fe5b5 in 33 minutes (ci-5). Not run at the release: ``make records``
(records-5 is of equal layouts) and any chip-level flow.
