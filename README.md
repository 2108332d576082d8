# Carob-VFE

Carob-VFE is the synchronization and diversity-combining front end of a dual-receiver ATSC 8-VSB
demodulator for a car TV, on IHP SG13G2 at 129.15 MHz. Each of the two receivers takes two roof-antenna
streams from the down-converter, recovers carrier and symbol timing on each, finds each stream's field
sync, aligns the streams in delay, phase and gain, combines them and hands 12-bit I/Q at T/2 to the
equalizer. One branch partition (`vfe_branch`) serves each antenna stream and is placed four times in the
top (`vfe_top`).

Both levels give SIGNOFF PASS (signoff-branch-4 and signoff-top-2, commit 366d7f2), and the project's own
checks pass on the same databases. The size target is missed (about 200,700 cells as placed against about
138,000) and stays open in `signoff/pending`, so the design is not fully at its targets. The table below gives
each target against the latest measured figure, with the run that made it.

![vfe_top routed, four partitions in two rows and the east strip](runs/vfe_top_route.png)

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the row says otherwise. A sign-off
figure comes from the `signoff` command; an estimate comes from the flow or a script of the project's
own.

| target | goal | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, branch | 7.742 ns, setup and hold slack >= 0 | +0.081 ns setup, +0.122 ns hold, both modes and every corner (sign-off) | signoff-branch-4 (366d7f2) |
| core clock, top | 7.742 ns, setup and hold slack >= 0 | +0.326 ns setup, +0.146 ns hold, both modes and every corner (sign-off, partitions by their views) | signoff-top-2 (366d7f2) |
| flat timing through the hierarchy | slack >= 0 | +0.127 ns setup, +0.122 ns hold (`make flat-timing`) | signoff-top-1 (77efccc) |
| insertion delay, skew | <= 5.1 ns, <= 0.7 ns through the hierarchy | 3.74 ns and 0.43 ns at the slow corner, 1.70 ns and 0.20 ns at the fast (flat timing) | signoff-top-1 (77efccc) |
| throughput | >= 21.52 MS/s | 21.526 MS/s (`FIGURE output_msps`, workload run) | signoff-top-1 (fd587e1) |
| size | about 138,000 cells, 12 SRAMs | **about 200,700** cells as placed (4 x 39,247 and 43,765; sign-off counts 166,001 logic cells at all levels), 12 SRAMs | route-branch-6, route-top-6; counts from signoff-branch-4 and signoff-top-2 (366d7f2) |
| correlator taps | 64 to 256, nearest to 29,000 cells a partition | 64 taps, 33,676 cells synthesized | route-branch-6 (ef8115a) |
| starting utilization | 62% | 62.1% (branch) | place-branch-3 (47dcd5a) |
| channels | <= 50 um | 9.6 um between columns, 10.08 um between rows | place-top-1 (c8be0cd), unchanged in route-top-6 |
| static IR drop | 2.0% branch, 1.0% top | 0.084% branch, 0.174% top (sign-off) | signoff-branch-4, signoff-top-2 (366d7f2) |
| power | reported | 217.6 mW on the workload at the typical corner, 43.1 mW a partition | signoff-top-2, signoff-branch-4 (366d7f2) |
| scan | chains <= 800 flops, every chain shifts | branch 8 chains of 716; top 40 chains, the longest 727 (`make scan-shift`) | signoff-top-1 (77efccc) |
| manufacturability rules | 0 of each | branch 0, 0, 0; top 0, 0, 0 with the partitions' routed DEF in place | signoff-top-1 (77efccc) |
| DRC, LVS | clean | both levels clean (sign-off, 590 rules of the kit's deck) | signoff-branch-4, signoff-top-2 (366d7f2) |
| loop latencies | <= 15, <= 15, <= 10 cycles | timing loop 9, pilot loop 3 to 4, equalizer error 3 to 9 (RTL assertions, every bench run) | bench (71a1d67) |
| equivalence | equal | both ECO netlists proved equal to the RTL (`make equivalence-branch`, `make equivalence-top`) | signoff-top-1 (77efccc) |
| coverage | 90% of lines and branches | top 97.4% and 97.4%, branch 97.9% and 97.5% | signoff-branch-4, signoff-top-2 (366d7f2) |
| mutants | 85% caught | top 86.7% (26 of 30), branch 86.7% (26 of 30) | signoff-branch-4, signoff-top-2 (366d7f2) |


## What is closed and what is open

The specification (`doc/plan/`, `doc/interface.rst`), the bit-exact reference model, the RTL at full
size and the self-checking testbench are in place. The RTL is frozen at commit ef8115a. Both levels
go from the RTL to GDS with an ECO stage on the routed database as the flow's last step, and both
have had a whole sign-off run. Every layout check passes at both levels: timing in both modes at
every corner, electrical limits, clocks, placement, routing, antennas, grid, IR drop, DRC and LVS.
The project's own checks pass on the final databases: flat timing through the hierarchy, the
manufacturability rules, the scan shift through every chain, the four-state check after reset and
the equivalence proofs.

Open in `signoff/pending`: the size. The design is about 200,700 cells as placed against about
138,000. The partition is at the minimum of 64 correlator taps, and the top's own logic is 36,951
cells as synthesized against a planned 22,000.


## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the specification (`doc/plan/`), the interface (`doc/interface.rst`), the design review, the verification plan and the project's own checks |
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers and shared arithmetic, `branch/` the partition, `top/` the top level |
| `model/` | the bit-exact reference model in Python, unit by unit and chained for the whole top |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated test inputs (`tests/cases/`, with their generator `model/gen_cases.py`), the four-state check and the scan shift check |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and OpenROAD scripts by level and stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, a record of each run that decided something, layout pictures |
| `tools/` | the bindings of synthesis, place and route, simulation and equivalence, with versions |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the project's own
checks and their negative cases, and the layout flow at full size at both levels through detailed
routing and the ECO stage, with the early sign-off of each placed level, the flow check, the
equivalence proofs and the scan shift check. `make signoff` rebuilds every level from a clean
checkout to GDS, ECOs included, and runs the whole sign-off at both levels and the project's own
checks (rules, rails, floorplan, IR split, flat timing, scan shift, four-state). `make field-runs` runs the
testbench at the reset field length of 313 segments, three runs of about 12.6 million cycles with the
timing loop's pull-in at +-200 ppm, in about 16 minutes on three cores; it is part of `make signoff`,
not of CI (Verification, Field runs). The tools are the installed `signoff` command (the project's
sign-off; only SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout
and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`. The build
writes to `build/`, which may be a link to a cache folder.
