signoff-top-1: first whole sign-off of the top
==============================================

``signoff run signoff/vfe_top.toml -j 8`` on route-top-6 (the ECO's ``6_final.def`` and
``6_final.gds``, with the four partitions of route-branch-6 merged) ran every check in 45 minutes,
from a clean checkout of commit fd587e1. The layout passed every check: placement, grid, antenna,
routing, DRC (590 rules), LVS, power, IR drop, parasitics, slack in both modes at every corner,
electrical, clocks, crossings, SDC and exceptions. The bench, coverage and gate-level simulation
passed too.

::

  PASS  crossings    6 of 6 items passed, 191 s
  PASS  slack        48 of 48 items passed, 263 s
  PASS  bench        16 of 16 items passed, 498 s
  PASS  coverage     3 of 3 items passed, 527 s
  PASS  ir           2 of 2 items passed, 1818 s
  PASS  gatesim      24 of 24 items passed, 1968 s
  PASS  lvs          10 of 10 items passed, 1981 s
  PASS  drc          3 of 3 items passed, 2029 s
  FAIL  rtl          5 of 6 items passed, 2086 s
        fail registers: 148 of 5295 registers' next states differ from the RTL
  OPEN  mutants      1 of 2 items passed, 2680 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail vfe_branch: build/signoff/vfe_branch/report.json says FAIL
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for vfe_top: run once with --record, and commit it
  SIGNOFF FAIL vfe_top (not signed off): 27 passed; failed: rtl, levels, record; open: mutants

Three checks failed, none of them on the layout:

- ``rtl`` pairs registers by name. The 148 registers are the valid pipelines of both sine/cosine
  generators, which synthesis merges because their stages hold the same value from reset on, and
  the registers of both combiners' weight units, which it renames or recodes. The equivalence proof shows this
  netlist equal to the RTL (``make equivalence-top``, both steps EQUIVALENT), so the registers are
  now listed under ``[[retimed]]`` in ``signoff/vfe_top.toml``.
- ``levels`` reads the partition's own sign-off report. The branch's report then on disk was FAIL on
  its ``record`` check. The branch's figures were recorded again, and its next whole run is
  signoff-branch-3.
- ``record`` has no figures of the top yet. The top's next whole run records them.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func, slow / fast (ns)
     - +0.326 / +1.792
   * - hold slack, func, slow / fast (ns)
     - +0.411 / +0.146
   * - top's registers: mean clock arrival at slow, skew, port skew (ns)
     - 3.288, 0.306, 0.169
   * - clock slew at the registers (ps)
     - 55
   * - static IR drop, VDD and VSS
     - 0.174% and 0.120% (the top's share is 1.0%)
   * - power on the workload (typical corner)
     - 218.4 mW, 173.4 mW of it in the four partitions
   * - cells placed at the top, cells at all levels (sign-off's count)
     - 46,251, 166,001
   * - wire length (um)
     - 3,216,157 (Metal1 156,461, Metal2 618,604, Metal3 1,130,236, Metal4 627,869, Metal5 682,986)
   * - coverage, lines and branches
     - 97.4% (1,986 of 2,038), 97.1% (826 of 851)
   * - mutants caught
     - 76.7% (23 of 30), control mutants 70% (14 of 20)
   * - DRC, LVS, router violations
     - 0, clean, 0

Flat timing on the sign-off netlists
------------------------------------

``make flat-timing`` on this run's netlist and SPEF of the top and those of the partition's next
run (the same route-branch-6 layout) passed at every corner and mode:

::

  FLAT slow func setup_wns 0.1267 >= 0 PASS
  FLAT slow func hold_wns 0.3191 >= 0 PASS
  FLAT slow func insertion_core_clk 3.7409 <= 5.1 PASS
  FLAT slow func skew_core_clk 0.4277 <= 0.7 PASS
  FLAT fast func hold_wns 0.1218 >= 0 PASS
  FLAT fast func skew_core_clk 0.1988 <= 0.7 PASS
  FLAT slow shift hold_wns 0.3487 >= 0 PASS
  FLAT fast shift hold_wns 0.1438 >= 0 PASS
  flat_timing: PASS

The project's rules check on both routed levels, with the partitions' routed DEF in place at the
top, read 0 clock shapes off Metal4 and Metal5, 0 unpadded cells and 0 shapes on reserved Metal5
tracks at each level. The scan shift check passed on both final netlists (8 chains of 716 flops in
the partition, 40 chains at the top, the longest 727), and the equivalence proof showed both ECO netlists equal
to the RTL.
