layout26-1: both levels laid out again and signed off
=====================================================

Both levels were laid out from ``rtl/`` with the time base's gap margins and the re-centred
branch's weights (run tb-gap-1), and with the mended flow of flow26-1: the outlines sized on the
cells that placement starts from, the clock walk through delay cells, and the ECO stage's final
judgement of all four corner and mode pairs. The run is the build of commit a4b4985. Its layouts
were made by ``make eco-branch views-branch eco-top`` (branch at 4 threads, top at 6), and a later
run at 8 threads rebuilt identical placements, so every later stage was kept.

The top's strips were first sized at 35.5% of its starting cells, as in flow26-1. That gave a die of
3,970.08 x 1,769.04 um (7,023,192 um2) on this RTL, over the specification's 6,950,000 um2. The
strips are now filled to 38%, which gives 3,907.68 x 1,769.04 um (6,912,842 um2)::

  Outline: top cells 589228 um2 as placement starts (498545 um2 as synthesized), partitions
  1647.36 x 786.24 um, east strip 583.20 um, die 3907.68 x 1769.04 um, rows at 92.40 and 888.72 um

Global routing found 1,292 overflowing gcell edges before its reroute, against 1,683 at 35.5%, and
the tightest spot read 117% against 119%. Both tops routed with no violation. The top's setup slack
after the ECO stage fell from +0.595 to +0.057 ns. The worst path is the register bus's write data
to ``u_branch2``, a route across the die through five slew buffers, one of which (a ``buf_1``) takes
2.33 ns. The ECO stage repairs setup to a margin of 0.05 ns, so it left that path alone.

Results
-------

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - figure
     - release 1.3 (release-4)
     - layout26-1
   * - branch cells as synthesized / as placed
     - 26,774 / 31,175
     - 27,647 / 31,576
   * - top's own cells as synthesized / as placed
     - 32,813 / 39,712
     - 33,197 / 41,492
   * - chip cells as synthesized / as placed
     - 139,909 / 164,412
     - 143,785 / 167,796
   * - branch die (um2)
     - 1,137,469
     - 1,295,220 (1,647.36 x 786.24 um)
   * - top die (um2)
     - 6,365,104
     - 6,912,842 (3,907.68 x 1,769.04 um)
   * - branch setup / hold slack (ns)
     - +0.215 / +0.050
     - +0.355 / +0.051
   * - top setup / hold slack (ns)
     - +0.382 / +0.094
     - +0.057 / +0.101
   * - flat timing, setup (slow) / hold (fast) (ns)
     - +0.215 / +0.034
     - +0.055 / +0.051
   * - insertion delay and skew through the hierarchy, slow corner (ns)
     - 3.32, 0.676
     - 3.59, 0.628
   * - power on the workload, typical corner
     - 176.8 mW (33.8 a partition)
     - 182.2 mW (35.1 a partition)
   * - static IR drop, branch / top
     - 0.086% / 0.131%
     - 0.093% / 0.118%
   * - rules check, branch / top (clock layers, padding, reserve)
     - 0, 0, 0 / 0, 0, 0
     - 0, 0, 0 / 0, 0, 0
   * - scan chains, longest, branch / top
     - 576 / 637
     - 579 / 649

Both whole sign-off runs ended in SIGNOFF PASS::

  SIGNOFF PASS vfe_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS vfe_top: 31 passed; not applicable: frozen, faults, record

Each ran with ``--record``, so ``record`` wrote the new figures to ``runs/signoff.csv`` instead of
comparing them. Coverage read 98.0% and 97.6% of lines and branches at the branch and 97.5% and
97.4% at the top. Mutants read 28 of 30 and 15 of 20 at the branch and 27 of 30 and 18 of 20 at the
top, with the survivors of mutants-6.

The project's own checks on the same databases: the floorplan checks (starting utilization 61.9% at
the branch, partitions' channels 10.08 um at the top), the rules and rail checks, the IR split (0.211%
of 3%), flat timing, scan shift through all 8 and 40 chains, the four-state check and both
equivalence proofs passed. ``make handoff`` passed (run handoff-7). The field runs were run on the
same RTL in tb-gap-1 (19 of 20, ``ref_fade`` failing on its output count).

Not run
-------

``make signoff`` as one target from a clean checkout was not run. Its steps were run one by one on
this build, and the field runs and unit benches come from tb-gap-1 on the same RTL.
