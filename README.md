# Carob-VFE

Carob-VFE is the synchronization and diversity-combining front end of a dual-receiver ATSC 8-VSB
demodulator for a car TV, on IHP SG13G2 at 129.15 MHz. Each of the two receivers takes two roof-antenna
streams from the down-converter, recovers carrier and symbol timing on each, finds each stream's field
sync, aligns the streams in delay, phase and gain, combines them and hands 12-bit I/Q at T/2 to the
equalizer. One branch partition (`vfe_branch`) serves each antenna stream and is placed four times in the
top (`vfe_top`).

Release 1.0 is commit 80c2c9f. From a fresh checkout of it with `build/` empty, `make signoff`
rebuilt both levels to GDS and the hand-off views and gave SIGNOFF PASS at both levels with the
release bars applied (`runs/release-1.rst`). The project's own checks pass on the same databases but
one listed field run, and the equivalence proofs of the ECO netlists ran on that build just after.
Two items stay open in `signoff/pending`: the size (about 195,800 cells as placed against about
138,000, corrected in the specification to what this microarchitecture needs) and two waveform
blocks of one 313-segment field run. `doc/release.rst` lists the deliverables, the figures and what
was run at the release.

![vfe_top routed, four partitions in two rows and the east strip](runs/vfe_top_route.png)

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the row says otherwise. A sign-off
figure comes from the `signoff` command; an estimate comes from the flow or a script of the project's
own.

| target | goal | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, branch | 7.742 ns, setup and hold slack >= 0 | +0.378 ns setup, +0.044 ns hold, both modes and every corner (sign-off) | release-1 (80c2c9f) |
| core clock, top | 7.742 ns, setup and hold slack >= 0 | +0.251 ns setup, +0.066 ns hold, both modes and every corner (sign-off, partitions by their views) | release-1 (80c2c9f) |
| flat timing through the hierarchy | slack >= 0 | +0.118 ns setup, +0.051 ns hold (`make flat-timing`) | release-1 (80c2c9f) |
| insertion delay, skew | <= 5.1 ns, <= 0.7 ns through the hierarchy | 3.41 ns and 0.43 ns at the slow corner (flat timing) | release-1 (80c2c9f) |
| throughput | >= 21.52 MS/s | 21.526 MS/s (`FIGURE output_msps`, workload run) | release-1 (80c2c9f) |
| timing loop rate range | the transmitter's rate, at the reset field length | +-200 ppm acquired and held, pull-in within 8 segments from a quarter symbol (`make field-runs`); `field_fast` misses by two waveform blocks | field-1 (fc9cf75), release-1 (80c2c9f) |
| size | about 138,000 cells, 12 SRAMs | **195,844** cells as placed (4 x 38,285 and 42,704), 12 SRAMs; planned size corrected to 195,800 in the specification | route-8 (80c2c9f), size-1 to size-5 |
| die area at RTL freeze | <= 1,340,000 um2 branch, <= 6,950,000 um2 top | 1,331,193 um2 and 6,890,953 um2 (sign-off goals) | release-1 (80c2c9f) |
| correlator taps | 64 to 256, nearest to 29,000 cells a partition | 64 taps, 33,676 cells synthesized | route-8 (80c2c9f) |
| starting utilization | 62% | 62.1% (branch) | route-8 (80c2c9f) |
| channels | <= 50 um | 9.6 um between columns, 10.08 um between rows (floorplan check) | release-1 (80c2c9f) |
| static IR drop | 2.0% branch, 1.0% top | 0.084% branch, 0.120% top (sign-off) | release-1 (80c2c9f) |
| power | reported | 216.2 mW on the workload at the typical corner, 43.1 mW a partition | release-1 (80c2c9f) |
| scan | chains <= 800 flops, every chain shifts | branch 8 chains of 716; top 40 chains, the longest 727 (`make scan-shift`) | release-1 (80c2c9f) |
| manufacturability rules | 0 of each | branch 0, 0, 0; top 0, 0, 0 with the partitions' routed DEF in place, clock ports counted | release-1 (80c2c9f) |
| DRC, LVS | clean | both levels clean (sign-off) | release-1 (80c2c9f) |
| loop latencies | <= 15, <= 15, <= 10 cycles | timing loop 9, pilot loop 3 to 4, equalizer error 3 to 9 (RTL assertions, every bench run) | bench (71a1d67) |
| equivalence | equal | both ECO netlists proved equal to the RTL (`make equivalence-branch`, `make equivalence-top`) | release-1, on the release build at ac1299c |
| coverage | 90% of lines and branches | top 97.4% and 97.6%, branch 97.9% and 98.0% | release-1 (80c2c9f) |
| mutants | 85% caught | 90% at both levels (27 of 30), 80% in control logic | release-1 (80c2c9f) |
| hand-off views | abstract, timing model, pins, rules report | `make handoff`: abstract with the 1,079 reserved tracks open, models at three corners (17, 17 and 15 figures over 1% or 0.5 ps, one optimistic by 0.5 ps), pin table, scan description, rules zero; held by `[[rebuilt]]` | release-1 (80c2c9f) |


## What is closed and what is open

The specification (`doc/plan/`, `doc/interface.rst`), the bit-exact reference model, the RTL at full
size and the self-checking testbench are in place, and the RTL is frozen at commit ef8115a. Both
levels go from the RTL to GDS with an ECO stage on the routed database as the flow's last step. At
the release every check of the sign-off command passes at both levels, with the release bars, and
the project's own checks pass on the same databases: flat timing through the hierarchy, the
manufacturability rules with clock ports counted, the scan shift through every chain, the
four-state check after reset, the equivalence proofs, the hand-off views with their abstract and
model checks, and the field runs but one.

Open in `signoff/pending`:

* size: 195,844 cells as placed against about 138,000. The partition is at the minimum of 64
  correlator taps, and the layout recoveries that keep the RTL took 962 cells a partition. The
  specification's size section (`doc/plan/index.rst`) gives the per-unit table, the corrected
  planned size, and the RTL changes that would save about 27,000 cells as the next step;
* `field_fast`: two blocks of one receiver's output field sit 0.482 and 0.454 level rms from the
  fitted waveform, against the bench's bound of 0.45 (`runs/field-1.rst`).

The timing models differ from the block by more than 1% or 0.5 ps on 17, 17 and 15 of the 556 port
figures at slow, typical and fast, listed in `handoff/model_check.txt`. One of them is 0.5 ps on the
optimistic side, and the raw resets have no hold arc (`doc/integration.rst`).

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
| `runs/` | the run table, a record of each run that decided something, layout pictures and path lists |
| `handoff/` | the small hand-off views of `vfe_top`, generated by `make handoff` from the final databases |
| `tools/` | the bindings of synthesis, place and route, simulation and equivalence, with versions |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the project's own
checks and their negative cases, and the layout flow at full size at both levels through detailed
routing and the ECO stage, with the early sign-off of each placed level, the flow check, the
equivalence proofs and the scan shift check. It takes about 46 minutes on 8 cores.

`make signoff` rebuilds every level from a clean checkout to GDS, ECOs included, writes the hand-off
views (`make handoff`), runs the whole sign-off at both levels and the project's own checks (rules,
rails, floorplan, IR split, flat timing, scan shift, four-state, equivalence and the field runs). The
release runs it as `make signoff SIGNOFF_FLAGS=--release`. `make field-runs` runs the testbench at the
reset field length of 313 segments, three runs of about 12.6 million cycles, in about 16 minutes on
three cores; it is part of `make signoff`, not of CI (Verification, Field runs). `make records` draws
the pictures and lists the worst paths in `runs/`. Each stage is redone only when the content of its
inputs changes (`runs/stages-1.rst`).

The tools are the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. The build writes to `build/`, which may
be a link to a cache folder.
