layout26-2: the top laid out again with the rounded alignment
=============================================================

Run tb-gap-2 changed the time base after layout26-1: the alignment's bounds now test home less the
age difference rounded to the timing of the two branches' writes. The branch partition is unchanged,
so its layout, views and sign-off figures are those of layout26-1. The top was synthesized and laid
out again by ``make eco-branch views-branch eco-top NUM_CORES=8`` at commit c5abaf3, and everything
below was run on that build at commit 3e5ca2e, which changes documents only.

The new logic adds 245 cells as synthesized. The outline grew by 4.32 um in width::

  Outline: top cells 592200 um2 as placement starts (500936 um2 as synthesized), partitions
  1647.36 x 786.24 um, east strip 587.52 um, die 3912.00 x 1769.04 um, rows at 92.40 and 888.72 um

Global routing found 1,588 overflowing gcell edges before its reroute (1,292 in layout26-1), and the
top routed with no violation. The ECO stage ended at +0.380 ns setup and +0.101 ns hold. The long
register-bus route that set layout26-1's +0.057 ns was buffered well this time, so that figure came
from the repair's luck rather than from the strips' density.

Results
-------

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - figure
     - layout26-1
     - layout26-2
   * - top's own cells as synthesized / as placed
     - 33,197 / 41,492
     - 33,442 / 42,170
   * - chip cells as synthesized / as placed
     - 143,785 / 167,796
     - 144,030 / 168,474
   * - top die (um2)
     - 6,912,842 (3,907.68 x 1,769.04 um)
     - 6,920,484 (3,912.00 x 1,769.04 um)
   * - top setup / hold slack (ns)
     - +0.057 / +0.101
     - +0.380 / +0.101
   * - flat timing, setup (slow) / hold (fast) (ns)
     - +0.055 / +0.051
     - +0.084 / +0.051
   * - insertion delay and skew through the hierarchy, slow corner (ns)
     - 3.59, 0.628
     - 3.42, 0.621
   * - power on the workload, typical corner
     - 182.2 mW
     - 182.5 mW
   * - static IR drop, top
     - 0.118%
     - 0.138%
   * - scan chains, longest, top
     - 649
     - 653
   * - field runs passing
     - 19 of 20 (tb-gap-1)
     - 19 of 20

The first whole sign-off of the top failed on ``levels`` alone, since the branch's report counts the
whole RTL among its inputs::

  FAIL  levels       0 of 1 items passed, 0 s
          fail vfe_branch: build/signoff/vfe_branch/report.json says PASS, but changed since: rtl/top/time_base.sv

The branch's whole sign-off and then the top's were run again, both with ``--record``::

  SIGNOFF PASS vfe_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS vfe_top: 31 passed; not applicable: frozen, faults, record

The branch's figures equal layout26-1's. At the top, coverage read 97.5% of lines and 97.5% of
branches and mutants 27 of 30 and 18 of 20, with the survivors of mutants-6.

The project's own checks on the same databases passed: the floorplan checks (the top's strips at
84.9% of the core with the partitions), the rules and rail checks (0, 0, 0 at both levels), flat
timing, scan shift through all 8 and 40 chains, the four-state check and both equivalence proofs.
``make handoff`` failed on one figure of its model check, 0.9 ps over its tolerance at the typical
corner (run handoff-8).

``make field-runs FIELD_JOBS=6`` on the RTL of c5abaf3 passed 19 of the 20 runs, beside the layout run.
``field_fast.ref_fade`` fails as in tb-gap-1, on receiver 1's output count::

  BENCH ERROR 194739417.1 ns field_fast: rx1: 2087980 output samples for 3131340 reference inputs, expected 2087977.58

Not run
-------

``make signoff`` as one target from a clean checkout was not run; its steps were run one by one on
this build.
