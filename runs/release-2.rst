release-2: release 1.1
======================

Release 1.1 is commit 6c0cfa5. Its layouts were built from an empty build folder in a fresh
checkout, as ``make eco-branch views-branch eco-top`` with 8 threads on commit 07c94ef, whose layout
inputs are the release commit's own (route-9). The same checkout was then moved to the release commit,
and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` ran there. The stages are keyed on the
content of their inputs, so it redid none of the layout stages; it built only the placement that the
floorplan check reads, which the layout build does not need. It then ran the rules, rail and
floorplan checks of both levels, the whole sign-off of ``vfe_branch`` with the release bars, ``make
handoff``, the whole sign-off of ``vfe_top`` with the release bars, the IR split, flat timing, the scan
shift check, the four-state check, the equivalence proofs of both ECO netlists and the field runs.

::

    SIGNOFF PASS vfe_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    handoff: PASS, the checks of the views read zero
    SIGNOFF PASS vfe_top: 32 passed; not applicable: frozen, faults
    MISS hold slack at fast func: WNS -0.002 ns, TNS -0.005 ns
    MISS hold slack at fast shift: WNS -0.002 ns, TNS -0.005 ns
    flat_timing: FAIL (4 misses)
    SCAN vfe_branch PASS 8 chains, longest 564, 692 cycles, 1 s
    SCAN vfe_top PASS 40 chains, longest 637, 765 cycles, 2 s
    XCHECK vfe_branch PASS
    field_fast: FAIL, 12593676 cycles, 308 s of CPU
      BENCH ERROR 97283057.1 ns rx1: field 3 symbols 192000+: 0.481 of a level rms from the transmitted waveform
      BENCH ERROR 97283057.1 ns rx1: field 3 symbols 192256+: 0.454 of a level rms from the transmitted waveform
    field_slow: PASS, 12598592 cycles, 299 s of CPU
    field_dead: PASS, 12594570 cycles, 317 s of CPU
    make signoff rc 2 seconds 4779

The equivalence proofs (``make equivalence-branch equivalence-top``) found both ECO netlists
(``eco/results/6_final``) equal to the RTL. The rules, rail and floorplan checks and the IR split
passed at both levels, and so did the
four-state check of the top (``XCHECK vfe_top PASS``). ``make signoff`` took 80 minutes and ended with
exit 2 on its two listed misses, flat timing's hold and ``field_fast``, whose two blocks are the same
as in field-2.

Both sign-off runs pass with the release bars and compare their figures with those recorded by
signoff-4 on the same layouts (record, 16 of 16 items at the top). The top's ``[[rebuilt]]`` check
held all 15 committed hand-off views to the ones that this run wrote, and the lock passed at both
levels.

.. list-table::
   :header-rows: 1

   * - figure
     - vfe_branch
     - vfe_top
   * - setup / hold slack, every mode and corner (ns)
     - +0.337 / +0.050
     - +0.382 / +0.090
   * - power on the workload, typical corner
     - 33.7 mW
     - 176.3 mW
   * - static IR drop
     - 0.086%
     - 0.131%
   * - coverage, lines / branches
     - 97.8% / 98.0%
     - 97.5% / 97.7%
   * - mutants caught, all / control logic
     - 27 of 30 / 15 of 20
     - 27 of 30 / 17 of 20
   * - cells as placed (sign-off, antenna diodes included)
     - 30,911
     - 40,473 of the top's own
   * - die area
     - 1,137,469 um2
     - 6,365,104 um2

Flat timing
-----------

Flat timing reads the four partitions' and the top's netlists and parasitics together. At the slow
corner it passes: setup +0.228 ns at the delay buffer's SRAM read data in ``u_branch2``, hold
+0.157 ns, insertion 3.31 ns and skew 0.665 ns against 5.1 and 0.7 ns. At the fast corner setup
passes by 1.78 ns, insertion is 1.55 ns and skew 0.338 ns, but hold misses on two output ports:

::

    Endpoint: eq1_q[2] (output port clocked by core_clk)
       1.113 ^ eq_q_port[1][2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       1.246 v eq_q_port[1][2]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
       1.318 v output3990/X (sg13g2_buf_1)
       1.319   data arrival time
       1.271 ^ u_branch1/u_corr.u_chain.stage[20].sum_q[0]$_DFF_PN0_/CLK (the budget's reference)
       1.321   data required time, with 0.050 ns of uncertainty
      -0.002   slack (VIOLATED)

The port budget counts from the mean clock arrival at the port registers, which the flat run finds
at a partition flop arriving at 1.271 ns. The ``eq1`` port registers sit on a leaf of the top's tree
that arrives 0.158 ns earlier, and their clock-to-output and output buffer take 0.205 ns, 2.4 ps short
of that and the uncertainty. The top's own sign-off, which sees the partitions by their timing views,
passes hold at +0.090 ns. The miss stands in ``signoff/pending`` as ``flat_hold``. Its fix is an ECO of
the top's routed database on the ``eq1`` port paths, which needs the top's sign-off and hand-off views
again, and was not made in this release.

Flow against sign-off
---------------------

The flow's ECO stage read +0.312 / +0.101 ns at the top against sign-off's +0.382 / +0.090 ns. As
traced in gap-top-1, the flow's extraction reads more capacitance than sign-off's, which makes its
setup figure pessimistic on this layout, and the ECO picks the port budgets' reference registers in a
session with both corners loaded, which sets its hold figures apart from sign-off's.

Not run at the release
----------------------

CI, which ran apart (ci-2), ``make records`` (its pictures are of the same layouts, records-3), the
reference model against the 313-segment runs, and a chip-level flow on the hand-off views.
