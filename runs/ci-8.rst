ci-8: CI of revision 2.0's integration tree
===========================================

``.ci/run`` on a fresh clone of cd2920e, the integration of the folded RTL, the fade RTL of both
levels, the unit benches, the field runs, the flow of flow20 and the locked cases of mutants-6, run
with an empty home folder as CI runs it. The machine was shared with field runs on six cores and a
mutant check on three.

It passed in 1,601 s (27 minutes). Each part passed:

- the sign-off command's lock, design, bench, coverage and mutant checks at both levels (the top's
  mutants in 690 s, the branch's in 484 s);
- the project's checks and their negative cases, among them the eight unit benches and their 66
  breaks, run three at a time (``UNIT_JOBS=3`` in the checks), the pilot step figures and the
  four-state check;
- both levels through the flow and its ECO stage, with the early sign-off of each placed level, the
  flow check, the equivalence proofs and the scan shift.

A first attempt on the same commit stopped when the disk filled, and is not counted. The layout flow
ended last, as in ci-7, so it sets the time.

The same check on fa33509, which adds the correlator's unsettled moved peaks of field-7, stopped in
the branch's detailed route::

  Pins under rail jogs, round 3: 1
  [ERROR DRT-0073] No access point for u_corr.port\[0\].u_sram.u_macro_42/L_LO (sg13g2_tielo).

The few new cells moved the placement, and the legalizer pulled an SRAM's tie cell back towards the
macro pin that it drives, under the same rail jog, in every round of the route hook. The hook now
steps a cell that is still shut after its rounds along its row until no pin lies under a jog, and
holds the tie cells while the rest is legalized. On that build the branch then routed with no
violation (``Pins under rail jogs, stepping round 1: 1 cells stepped, 0 pins still shut``).

``.ci/run`` on a fresh clone of c7aa8d2, with the hook's fix, then passed in 1,616 s (27 minutes),
beside no other run. Later commits of this record change documents only.
