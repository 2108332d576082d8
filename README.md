# Carob-VFE

Carob-VFE is the synchronization and diversity-combining front end of a dual-receiver ATSC 8-VSB
demodulator for a car TV, on IHP SG13G2 at 129.15 MHz. Each of the two receivers takes two roof-antenna
streams from the down-converter, recovers carrier and symbol timing on each, finds each stream's field
sync, aligns the streams in delay, phase and gain, combines them and hands 12-bit I/Q at T/2 to the
equalizer. One branch partition (`vfe_branch`) serves each antenna stream and is placed four times in the
top (`vfe_top`).

Release 1.3 is commit ce897a0. It is ECO 1 on the routed databases of release 1.1, now with two gear
shifts in each partition. The timing loop pulls in on the programmed gains and tracks on narrower ones
after 16 segments, which closes the `field_fast` miss at its cause, the loop's noise
(`runs/field-3.rst`). The pilot loop tracks on narrower shifts from 2,048 errors after the branch's
lock, which closes the field runs at 40 and 48 units per level unit, whose cause was the pilot loop's
jitter growing with the level (`runs/level48-1.rst`, `runs/pilot-gear-2.rst`). The top's equalizer
output-port registers are clocked at the hierarchy's mean arrival, which closes hold through the
hierarchy. The RTL change comes as patches (`eco/`) on a copy of release 1.1's frozen RTL, the model
and the unit benches, and the layouts change by scripted ECO stages, with 266 cells added in each
partition and 26 in the top and no cell of release 1.1 moved. Both ECO configurations give SIGNOFF
PASS with the release bars, from a clean checkout of the release commit with the layouts built there,
and every project check passes there, the six field runs included (`runs/release-4.rst`). The size
stays a listed miss, so the design is not signed off in the requirements' sense on that target. Field
runs added after the release, in which one antenna of each receiver fades for one or three fields,
fail on release 1.3 (`runs/fade-1.rst`) and are listed too.

Revision 2.0 is on the main line, and release 1.3 stays the release until 2.0 is released. Revision
2.0 folds ECO 1 into `rtl/`, proved equal to release 1.3's patched RTL at both levels
(`runs/fold-1.rst`), and handles the fade of an antenna in the RTL. A branch measures the level of its
input, coasts while its antenna is out, and waits for the next alignment and a settled peak before the
receiver weights it again, and a receiver runs on its other antenna alone meanwhile (timing loop
chapter, Fades; receiver chapter, Antenna fades). The time base keeps a placed branch within gaps of 2
to 510, one symbol beyond the 4 to 508 at which it places one, and a branch that it re-centres is
weighted again only from a settled peak taken after the move (receiver chapter, Symbol decision;
`runs/tb-gap-1.rst`, `runs/tb-gap-2.rst`). Both levels are laid out from `rtl/` at commit 3e5ca2e,
with the outlines sized on the cells that placement starts from, scan flops included, and both give
SIGNOFF PASS (`runs/layout26-1.rst`, `runs/layout26-2.rst`). Flat timing, the rules check with the
clock walk through delay cells, scan shift, the four-state check and the equivalence proofs pass on
those layouts, the hand-off views miss one model figure by 0.4 ps over their tolerance, and 19 of the
20 field runs pass on their RTL. Revision 2.0 is not frozen or released yet.

Release 1.2 (commit 7ba7a89, `runs/release-3.rst`), release 1.1 (commit 6c0cfa5,
`runs/release-2.rst`) and release 1.0 (commit 80c2c9f, `runs/release-1.rst`) stay buildable from
their own commits. `doc/release.rst` lists the deliverables, the figures and what was run at each
release.

Three items stay open in `signoff/pending`: the size (168,474 cells as placed in revision 2.0 against
about 138,000, 144,030 as synthesized), one fade run (`field_fast.ref_fade`) and one figure of the
hand-off model check.

| figure | release 1.1 (6c0cfa5) | release 1.2 (7ba7a89) | release 1.3 (ce897a0) | revision 2.0 (3e5ca2e, not released) |
| --- | --- | --- | --- | --- |
| cells, branch partition, as synthesized / as placed | 26,734 / 30,909 | 26,784 / 31,058 | 26,774 / 31,175 | 27,647 / 31,576 |
| cells, top's own logic, as synthesized / as placed | 32,813 / 39,686 | 32,813 / 39,712 | 32,813 / 39,712 | 33,442 / 42,170 |
| cells, chip, as placed | 163,322 | 163,944 | 164,412 | 168,474 |
| die area, branch / top (um2) | 1,137,469 / 6,365,104 | 1,137,469 / 6,365,104 | 1,137,469 / 6,365,104 | 1,295,220 / 6,920,484 |
| setup / hold slack, branch (ns) | +0.337 / +0.050 | +0.172 / +0.050 | +0.215 / +0.050 | +0.355 / +0.051 |
| setup / hold slack, top (ns) | +0.382 / +0.090 | +0.382 / +0.094 | +0.382 / +0.094 | +0.380 / +0.101 |
| flat timing through the hierarchy, setup / hold (ns); insertion, skew at the slow corner | +0.228 / -0.002 (missed, listed); 3.31, 0.665 | +0.172 / +0.034; 3.31, 0.665 | +0.215 / +0.034; 3.32, 0.676 | +0.084 / +0.051; 3.42, 0.621 |
| power on the workload, typical corner | 176.3 mW (33.7 a partition) | 176.5 mW (33.7 a partition) | 176.8 mW (33.8 a partition) | 182.5 mW (35.1 a partition) |
| static IR drop, branch / top | 0.086% / 0.131% | 0.086% / 0.131% | 0.086% / 0.131% | 0.093% / 0.138% |
| field runs, worst waveform block (bound 0.45) | field_fast 0.481 (missed), field_slow 0.416, field_dead 0.396 | field_fast 0.404, field_slow 0.381, field_dead 0.365; 28 units 0.348; 48 units 0.660 and 65 blocks (missed, listed) | field_fast 0.233, field_slow 0.263, field_dead 0.224; 28 units 0.209; 40 units 0.274; 48 units 0.348 | 19 of 20 runs pass; `field_fast.ref_fade` misses on receiver 1's output count (listed) |
| CI time (`.ci/run` on a fresh clone) | 27 min on a quiet machine (ci-2) | 44 min on a shared machine (ci-3) | 33 min on a quiet machine (ci-5) | 24 min on a shared machine (ci-9) |

![vfe_top routed, four partitions in two rows and the east strip](runs/vfe_top_route.png)

## Targets and results

The figures are revision 2.0's, at the slow corner (1.08 V, 125 C) with 5% OCV unless the row says
otherwise. Release 1.3's are in the table above. A sign-off figure comes from the `signoff` command;
an estimate comes from the flow or a script of the project's own.

| target | goal | measured | run (commit) |
| --- | --- | --- | --- |
| core clock, branch | 7.742 ns, setup and hold slack >= 0 | +0.355 ns setup, +0.051 ns hold, both modes and every corner (sign-off) | layout26-1, layout26-2 (3e5ca2e) |
| core clock, top | 7.742 ns, setup and hold slack >= 0 | +0.380 ns setup, +0.101 ns hold, both modes and every corner (sign-off, partitions by their views) | layout26-2 (3e5ca2e) |
| flat timing through the hierarchy | slack >= 0 | +0.084 ns setup (slow), +0.051 ns hold (fast) (`make flat-timing`) | layout26-2 (3e5ca2e) |
| insertion delay, skew | <= 5.1 ns, <= 0.7 ns through the hierarchy | 3.42 ns and 0.621 ns at the slow corner (flat timing) | layout26-2 (3e5ca2e) |
| throughput | >= 21.52 MS/s | 21.527 MS/s (`FIGURE output_msps`, workload run) | layout26-2 (3e5ca2e) |
| timing loop rate range | the transmitter's rate, at the reset field length | +-200 ppm acquired and held, and the waveform bound met at 28, 40 and 48 units per level unit and through the fade runs, 19 of the 20 field runs passing (`make field-runs`) | layout26-2 (RTL of c5abaf3) |
| size | about 138,000 cells, 12 SRAMs | **168,474** cells as placed (4 x 31,576 and 42,170), 144,030 as synthesized, 12 SRAMs | layout26-1, layout26-2 (3e5ca2e) |
| die area | <= 1,340,000 um2 branch, <= 6,950,000 um2 top | 1,295,220 um2 and 6,920,484 um2 (sign-off goals) | layout26-1, layout26-2 (3e5ca2e) |
| correlator taps | 64 to 256, nearest to 29,000 cells a partition | 64 taps, 27,647 cells synthesized | layout26-1 |
| starting utilization | 62% | 61.9% (branch, on the floorplan with its scan flops and split tie cells); the top's strips at 38% of its own starting cells | layout26-1, layout26-2 |
| channels | <= 50 um | 9.6 um between columns, 10.08 um between rows (floorplan check) | layout26-2 (3e5ca2e) |
| static IR drop | 2.0% branch, 1.0% top | 0.093% branch, 0.138% top (sign-off) | layout26-1, layout26-2 (3e5ca2e) |
| power | reported | 182.5 mW on the workload at the typical corner, 35.1 mW a partition | layout26-2 (3e5ca2e) |
| scan | chains <= 800 flops, every chain shifts | branch 8 chains, the longest 579; top 40 chains, the longest 653 (`make scan-shift`) | layout26-2 (3e5ca2e) |
| manufacturability rules | 0 of each | branch 0, 0, 0; top 0, 0, 0 with the partitions' routed DEF in place, clock ports counted, the clock walk through delay cells | layout26-2 (3e5ca2e) |
| DRC, LVS | clean | both levels clean (sign-off) | layout26-1, layout26-2 (3e5ca2e) |
| loop latencies | <= 15, <= 15, <= 10 cycles | timing loop 10, asserted exactly; the pilot loop's and the equalizer error's bounds asserted (RTL assertions, every bench run) | layout26-2 (3e5ca2e) |
| equivalence | equal | both final netlists proved equal to the RTL (`make equivalence-branch equivalence-top`) | layout26-2 (3e5ca2e) |
| coverage | 90% of lines and branches | top 97.5% and 97.5%, branch 98.0% and 97.6% (sign-off) | layout26-1, layout26-2 (3e5ca2e) |
| mutants | 26 of 30 and 14 of 20 in control logic caught | top 27 of 30 and 18 of 20, branch 28 of 30 and 15 of 20; the survivors proved (`runs/mutants-6.rst`) but branch 106 and top 5, which have neither a case nor a proof | layout26-1, layout26-2 (3e5ca2e), mutants-6 |
| hand-off views | abstract, timing model, pins, rules report | `make handoff`: abstract with the 1,054 reserved tracks open, pin table, scan description, rules zero; models at three corners within 1% or 0.5 ps of the block on every figure but one, `dc1_q[6]`'s input setup at the typical corner, 0.9 ps optimistic (listed); held by `[[rebuilt]]` | handoff-8 (3e5ca2e) |

## What is closed and what is open

The specification (`doc/plan/`, `doc/interface.rst`), the bit-exact reference model, the RTL at full
size and the self-checking testbench are in place, and the testbench is locked. Release 1.3 (commit
ce897a0) gives SIGNOFF PASS at both levels with the release bars, with every project check passing
there (`runs/release-4.rst`); it is ECO 1 on release 1.1's routed databases, and its configurations,
patches and stages stay at its commit.

Revision 2.0 builds both levels from `rtl/` again. What stands on the main line now:

* ECO 1 folded into `rtl/`, the model, the unit benches and the case generator, and `make
  fold-proof` proves the result equal to release 1.3's patched RTL at both levels (`runs/fold-1.rst`).
* The fade plan in the timing loop, pilot loop, correlator and receiver chapters and on the interface
  page, with review rows F1 to F5 and G1 to G10, each with its fix and its test or run.
* The fade RTL and model of both levels, bit-exact to each other, with the time base's gap margins
  and the re-centred branch's weights, and the alignment's age difference rounded to the timing of
  the writes (rows W2 and W3 of the design review, `runs/tb-gap-1.rst`, `runs/tb-gap-2.rst`).
  The locked bench's twelve runs pass at both levels, one of them (`drift`) with antenna B of both
  receivers out over a field sync.
* Nine unit benches, among them the time base's, through every mode change of the fade handling, with
  74 breaks, each caught (`make unit-tests`, `make unit-negative`).
* Twenty field runs with a block-by-block check of the fields around each fade edge
  (`make field-runs`, Verification, Field runs).
* The flow of revision 2.0, with the outlines sized on the cells that placement starts from, the
  clock walk of the flow and the rules check through delay cells, and an ECO stage that fails on a
  timing miss that the pending list does not name in any corner and mode (`runs/flow26-1.rst`).
  Release 1.3's databases read 48 clock-layer faults and 69.3% starting utilization by these checks
  (`runs/flow26-2.rst`).
* Layouts of both levels at commit 3e5ca2e (the branch of layout26-1 and the top of layout26-2) with
  SIGNOFF PASS at both levels, and the project's own checks passing on them but for one figure of the
  hand-off model check (`runs/layout26-1.rst`, `runs/layout26-2.rst`, `runs/handoff-8.rst`).

Open in `signoff/pending`:

* size: 168,474 cells as placed in revision 2.0 (4 x 31,576 and 42,170; 144,030 as synthesized),
  164,412 in release 1.3, against about 138,000. Three attempts were made: the layout recoveries of
  release 1.0 (runs size-1 to size-5), the RTL recovery of release 1.1, which gave the best figure
  (163,322), and planned buffer trees for `scan_en` and the reset, which setup repair rebuilt
  (`runs/repair-top-1.rst`). What limits it is the layout's own cells, mostly repair buffers, on a
  netlist near the target as synthesized; the fade handling adds about 900 cells a partition.
* fade runs: `field_fast.ref_fade` fails only on receiver 1's output count (2,087,980 samples against
  2,087,977.58, bound 1.67), which is not traced yet; each handover of the reference reloads the fill
  target, and the run hands over twice. The other nineteen pass (`runs/tb-gap-1.rst`,
  `runs/layout26-2.rst`). On release 1.3 every fade run fails (`runs/fade-1.rst`).
* hand-off model: `make handoff` fails on one figure of its model check. At the typical corner the
  timing model gives `dc1_q[6]` an input setup 0.9 ps more optimistic than the block's, against a
  tolerance of 0.5 ps, and every other figure agrees (`runs/handoff-8.rst`). The cause is not
  traced.

Also open, outside the pending list: the mutant survivors branch 106 (the integrator's clamp, which
no locked case drives to its bound) and top 5 (`b_filled` never reset, readable only in the first 512
writes after a core reset) have neither a case nor a proof; branch 99 and top 7 (release 1.3's 97 and
5) have proofs that bound what they change (`runs/mutants-6.rst`). The alignment's rounded age
difference is right while a symbol's two writes fall less than 6 cycles apart, which the unit bench
and the receiver self-test cover at exactly 4 cycles a sample and at 4.02 with late samples, but no
field run at the bound does (`runs/tb-gap-2.rst`). The RTL is not frozen, and release 2.0 has not
been built.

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

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, the
project's own checks and their negative cases (the unit benches, the configuration crossing's under
resets, and the pilot model's carrier-step figures), and the layout flow at full size at both levels
through the ECO stage, with the early sign-off, the flow check, the equivalence proofs and the scan
shift check, with the function checks beside the rest. It passed in 18 and 24 minutes on fresh clones
of the new layouts' commits (`runs/ci-9.rst`), where the layout flow set the time; release 1.3's CI
took 29 to 33 minutes (`runs/ci-5.rst`, `runs/ci-7.rst`).

`make signoff` rebuilds every level from a clean checkout to GDS, ECO stages included, writes the
hand-off views (`make handoff`), runs the whole sign-off of both levels and the project's own checks
(rules, rails, floorplan, IR split, flat timing, scan shift, four-state, equivalence, the unit
benches, the pilot step figures and the field runs). The release runs it as `make signoff
SIGNOFF_FLAGS=--release`. `make field-runs` runs the testbench at the reset field length of 313
segments: the six runs of release 1.3 (the three base cases and `field_fast` at 48, 40 and 28 units
per level unit) and fourteen fade runs, in about 27 minutes on six cores (`runs/tb-gap-1.rst`). It is
part of `make signoff`, not of CI (Verification, Field runs). `make pilot-steps` holds the pilot
model's pull-in of a carrier step to the pilot loop chapter's figures in about half a minute. `make
fold-proof` proves `rtl/` equal to release 1.3's patched RTL (`runs/fold-1.rst`). `make records`
draws the pictures and lists the worst paths in `runs/`. Each stage is redone only when the content
of its inputs changes (`runs/stages-1.rst`).

The tools are the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts, OpenROAD, Verilator, KLayout and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. The build writes to `build/`, which may
be a link to a cache folder.
