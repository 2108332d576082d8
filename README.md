# Carob-VFE

Carob-VFE is the synchronization and diversity-combining front end of a dual-receiver ATSC 8-VSB
demodulator for a car TV, on IHP SG13G2 at 129.15 MHz. Each of the two receivers takes two roof-antenna
streams from the down-converter, recovers carrier and symbol timing on each, finds each stream's field
sync, aligns the streams in delay, phase and gain, combines them and hands 12-bit I/Q at T/2 to the
equalizer. One branch partition (`vfe_branch`) serves each antenna stream and is placed four times in the
top (`vfe_top`).

Release 1.1 is commit 6c0cfa5. It carries the area recovery in the RTL: an iterative vectoring unit,
two multipliers for the timing loop's interpolator and Farrow weights, folded sine/cosine
generators in the partitions and the phase trackers, and one weight unit for both receivers, with
the function bit-exact and the latencies that changed stated in the specification. The RTL is
frozen at commit 6d921cb. Both levels were laid out again on outlines derived from the new netlists
and give SIGNOFF PASS with the release bars (`runs/release-2.rst`). The project's own checks pass on
the same databases but two listed ones: flat timing misses hold by 2.4 ps on two output ports at the
fast corner, and one field run misses by two waveform blocks. Because those two of the project's own
checks miss, the design is not fully signed off in the requirements' sense, which asks for SIGNOFF
PASS at every level and every own check passing. Release 1.0 (commit 80c2c9f, `runs/release-1.rst`) stays buildable from its own commit. `doc/release.rst` lists the deliverables,
the figures and what was run at each release.

Three items stay open in `signoff/pending`: the size (about 163,300 cells as placed against about
138,000, 139,749 as synthesized), the flat hold miss and two waveform blocks of one 313-segment field
run.

| figure | release 1.0 (80c2c9f) | release 1.1 (6c0cfa5) |
| --- | --- | --- |
| cells, branch partition, as synthesized / as placed | 33,676 / 38,285 | 26,734 / 30,909 |
| cells, top's own logic, as synthesized / as placed | 36,951 / 42,704 | 32,813 / 39,686 |
| cells, chip, as placed | 195,844 | 163,322 |
| die area, branch / top (um2) | 1,331,199 / 6,890,935 | 1,137,469 / 6,365,104 |
| setup / hold slack, branch (ns) | +0.378 / +0.044 | +0.337 / +0.050 |
| setup / hold slack, top (ns) | +0.251 / +0.066 | +0.382 / +0.090 |
| setup / hold slack, flat through the hierarchy (ns) | +0.118 / +0.051 | +0.228 / -0.002 (hold missed at the fast corner on two output ports, listed) |
| power on the workload, typical corner | 216.2 mW (43.1 a partition) | 176.3 mW (33.7 a partition) |
| static IR drop, branch / top | 0.084% / 0.120% | 0.086% / 0.131% |
| CI time (`.ci/run` on a fresh clone) | about 46 min; 63.5 min in the CI run of the last landing | 27 min on a quiet machine, 34 min on 15 shared cores (ci-2) |

![vfe_top routed, four partitions in two rows and the east strip](runs/vfe_top_route.png)

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV unless the row says otherwise. A sign-off
figure comes from the `signoff` command; an estimate comes from the flow or a script of the project's
own.

| target | goal | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, branch | 7.742 ns, setup and hold slack >= 0 | +0.337 ns setup, +0.050 ns hold, both modes and every corner (sign-off) | release-2 (6c0cfa5) |
| core clock, top | 7.742 ns, setup and hold slack >= 0 | +0.382 ns setup, +0.090 ns hold, both modes and every corner (sign-off, partitions by their views) | release-2 (6c0cfa5) |
| flat timing through the hierarchy | slack >= 0 | +0.228 / -0.002 (hold missed at the fast corner on two output ports, listed) (`make flat-timing`) | release-2 (6c0cfa5) |
| insertion delay, skew | <= 5.1 ns, <= 0.7 ns through the hierarchy | 3.31 ns and 0.665 ns at the slow corner (flat timing) | release-2 (6c0cfa5) |
| throughput | >= 21.52 MS/s | 21.527 MS/s (`FIGURE output_msps`, workload run) | release-2 (6c0cfa5) |
| timing loop rate range | the transmitter's rate, at the reset field length | +-200 ppm acquired and held, pull-in within 8 segments from a quarter symbol (`make field-runs`); `field_fast` misses by two waveform blocks | field-2, release-2 (6c0cfa5) |
| size | about 138,000 cells, 12 SRAMs | **163,322** cells as placed (4 x 30,909 and 39,686), 139,749 as synthesized, 12 SRAMs | route-9, signoff-4 |
| die area | <= 1,340,000 um2 branch, <= 6,950,000 um2 top | 1,137,469 um2 and 6,365,104 um2 (sign-off goals) | release-2 (6c0cfa5) |
| correlator taps | 64 to 256, nearest to 29,000 cells a partition | 64 taps, 26,734 cells synthesized | route-9 |
| starting utilization | 62% | 62.1% (branch); the top's strips at 30% of its own cells | route-9, outline-top-1 |
| channels | <= 50 um | 9.6 um between columns, 10.08 um between rows (floorplan check) | release-2 (6c0cfa5) |
| static IR drop | 2.0% branch, 1.0% top | 0.086% branch, 0.131% top (sign-off) | release-2 (6c0cfa5) |
| power | reported | 176.3 mW on the workload at the typical corner, 33.7 mW a partition | release-2 (6c0cfa5) |
| scan | chains <= 800 flops, every chain shifts | branch 8 chains, the longest 564; top 40 chains, the longest 637 (`make scan-shift`) | release-2 (6c0cfa5) |
| manufacturability rules | 0 of each | branch 0, 0, 0; top 0, 0, 0 with the partitions' routed DEF in place, clock ports counted | release-2 (6c0cfa5) |
| DRC, LVS | clean | both levels clean (sign-off) | release-2 (6c0cfa5) |
| loop latencies | <= 15, <= 15, <= 10 cycles | timing loop 10, asserted exactly; the pilot loop's and the equalizer error's bounds asserted (RTL assertions, every bench run) | release-2 (6c0cfa5) |
| equivalence | equal | both ECO netlists proved equal to the RTL (`make equivalence-branch`, `make equivalence-top`) | release-2 (6c0cfa5) |
| coverage | 90% of lines and branches | top 97.5% and 97.7%, branch 97.8% and 98.0% | release-2 (6c0cfa5) |
| mutants | 26 of 30 and 14 of 20 in control logic caught | top 27 of 30 and 17 of 20, branch 27 of 30 and 15 of 20; six survivors proved equivalent (`runs/mutants-3.rst`) | release-2 (6c0cfa5) |
| hand-off views | abstract, timing model, pins, rules report | `make handoff`: abstract with the 940 reserved tracks open, models at three corners within 1% or 0.5 ps of the block on all 558 figures, pin table, scan description, rules zero; held by `[[rebuilt]]` | release-2 (6c0cfa5) |


## What is closed and what is open

The specification (`doc/plan/`, `doc/interface.rst`), the bit-exact reference model, the RTL at full
size and the self-checking testbench are in place. The testbench is locked. Release 1.1's RTL is
frozen at commit 6d921cb, after the area recovery's plan was reviewed twice and each finding became a
row of `doc/design_review.rst` (A1 to A5, B1 to B4). Each changed unit has a unit bench against the
reference model at every spacing the interface allows, seen to fail on a broken schedule
(`make unit-tests`, `make unit-negative`). Both levels go from the RTL to GDS with an ECO stage on
the routed database as the flow's last step. At the release every check of the sign-off command
passes at both levels, with the release bars, and the project's own checks pass on the same
databases: the manufacturability rules with clock ports counted, the scan shift through every chain,
the four-state check after reset, the equivalence proofs of the ECO netlists, the hand-off views with
their abstract and model checks, flat timing through the hierarchy but for hold on two ports at the
fast corner, and the field runs but one.

Open in `signoff/pending`:

* size: 163,322 cells as placed against about 138,000 (139,749 as synthesized, within 1.3%). The
  layout adds about 4,200 cells a partition and 6,900 in the top, mostly repair buffers on
  `scan_en`, the core reset and the top's strips (`runs/repair-top-1.rst`). The specification's
  size section (`doc/plan/index.rst`) gives the per-unit tables and the planned size;
* `flat_hold`: flat timing through the hierarchy reads -0.0024 ns of hold at the fast corner on
  `eq1_q[2]` and `eq1_q[0]`, whose registers sit on an early leaf of the top's tree, 0.158 ns before
  the register that the port budget counts from; the top's own sign-off passes hold at +0.090 ns. An
  ECO of the top is the fix, and it needs the top's sign-off and hand-off views again;
* `field_fast`: two blocks of one receiver's output field sit 0.481 and 0.454 level rms from the
  fitted waveform, against the bench's bound of 0.45 (`runs/field-2.rst`).

Also open, outside the pending list: seven surviving mutants of the new draw have neither a case
nor a proof (`runs/mutants-3.rst`); the flow's extraction reads 2.4% more capacitance than
sign-off's, which is the traced cause of the gap between the flow's and sign-off's slack at the top
(`runs/gap-top-1.rst`); and the repair buffers of the top were sorted by cause, but only the
placement of cells left on the partitions was fixed at its cause.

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
equivalence proofs and the scan shift check, with the function checks beside the rest. It passed in 27 minutes on a fresh clone of commit 52b4380 with the machine to itself, and in 34 minutes with it shared; the layout flow sets the time (`runs/ci-2.rst`).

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
