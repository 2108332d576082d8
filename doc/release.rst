Releases
========

Release 1.3
-----------

Release 1.3 of Carob-VFE is commit ce897a0. It is ECO 1 on the routed databases of release 1.1, as
release 1.2 was, with a second gear in each partition: the pilot loop pulls in on the programmed
shifts of ``PILOT_GAIN`` and tracks on shifts one higher from 2,048 errors after the branch's lock
(pilot loop chapter, Level and gear shifting). That closes the field runs at 40 and 48 units per
level unit, which release 1.2 missed on the pilot loop's jitter. ECO 1's cases also change in two
runs, so that the parity decision's three open mutants are caught. The RTL stays frozen as release
1.1 has it, and the layouts change by the same two scripted ECO stages on release 1.1's final
databases. ``doc/integration.rst`` says what changed for the chip: nothing at the pins.

Deliverables
~~~~~~~~~~~~

The same views as in release 1.2, written by ``make handoff`` from ECO 1's final databases with both
gears (handoff-6) and committed under ``handoff/`` where they are small. The abstract, the pin table,
both SDC files and the clock arrivals are unchanged, and the models, scan description and rules
reports are new.

Figures against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requirement
     - release 1.2
     - release 1.3
   * - 129.15 MHz, setup and hold met at every corner and mode
     - branch +0.172 / +0.050 ns, top +0.382 / +0.094 ns; flat +0.172 / +0.034 ns
     - branch +0.215 / +0.050 ns, top +0.382 / +0.094 ns; flat +0.215 / +0.034 ns
   * - clock skew through the hierarchy at most 0.7 ns, insertion at most 5.1 ns
     - 0.665 ns and 3.31 ns
     - 0.676 ns and 3.32 ns
   * - the timing loop's rate range at the reset field length (field runs, bound 0.45)
     - the three runs and the lowest level pass (worst 0.404); 48 units per level unit missed (0.660)
     - all six pass, 28 to 48 units per level unit (worst 0.348, at 48 units)
   * - output rate at least 21.52 MS/s
     - 21.527 MS/s
     - 21.527 MS/s
   * - static IR drop at most 2.0% (branch) and 1.0% (top)
     - 0.086% and 0.131%
     - 0.086% and 0.131%
   * - DRC, LVS, manufacturability rules
     - clean, every rule at zero
     - clean, every rule at zero
   * - die area at most 1,340,000 um2 (branch) and 6,950,000 um2 (top)
     - 1,137,469 um2 and 6,365,104 um2
     - unchanged
   * - about 138,000 cells as placed, 12 SRAMs
     - 163,944 cells, 139,949 as synthesized (missed, listed)
     - 164,412 cells, 139,909 as synthesized (missed, listed)
   * - power on the workload, typical corner (reported)
     - 176.5 mW
     - 176.8 mW
   * - coverage and mutants (sign-off, patched RTL)
     - top 97.5% and 97.7%, branch 97.8% and 97.9%; mutants top 27 of 30 and 17 of 20, branch 27 of
       30 and 15 of 20
     - top 97.5% and 97.5%, branch 97.9% and 97.6%; mutants top 26 of 30 and 18 of 20, branch 28 of
       30 and 16 of 20
   * - CI time (aim 30 minutes)
     - 44 minutes on a shared machine (``runs/ci-3.rst``)
     - 33 minutes on a quiet machine (``runs/ci-5.rst``, on the record commit d5fe5b5)

Listed misses
~~~~~~~~~~~~~

The size alone stands in ``signoff/pending``. Two mutant survivors are out of the locked bench's
reach: branch 97 (``runs/mutants-4.rst``) and top 5, the pilot gear's saturated integral shift, which
its unit bench catches. The integrators' random walk while a branch re-acquires (design review, rows
D2 and E2) is not changed.

Found after the release
~~~~~~~~~~~~~~~~~~~~~~~

Runs added after ce897a0 cover the last review rows without a test. Field runs with antenna B of
each receiver out for one field or for three fail on release 1.3 in receiver 1 (runs fade-1 and
field-4, review rows D2 and E2). A branch that slipped whole symbols while its antenna was out is
combined 20 symbols late after the short fade, because the time base keeps the read offset of a
branch that stays requested, and after the long fade its timing integrator walks past -2,000 ppm and
no field sync is found again until software reloads the loop. They are listed in ``signoff/pending``
and need RTL changes in the branch and in the top's time base. A prototype of those changes on a
copy of the RTL passes both short fades and misses one window's figures in the long ones (fade-2). The
configuration crossing delivers a
write whole and once, or not at all, under either reset (crossing-1, row E9). The pilot loop's step
figures were corrected, and tracking offsets of 1 and 2 give the same field runs as the 1 and 1 that
ship (pilot-gear-3, rows E6 and E10).

What was run
~~~~~~~~~~~~

The release commit was checked out fresh with ``build/`` empty, its layouts were built there, and
``make signoff SIGNOFF_FLAGS=--release`` ran on them: SIGNOFF PASS at both levels (31 and 33 checks
passed), and the rules, rails, floorplan, hand-off, IR split, flat timing, scan shift, four-state,
equivalence, unit-bench and field-run checks passed (``runs/release-4.rst``). CI passed on the record
commit that follows it (ci-5). Not run at the release: ``make records`` (records-5 is of equal
layouts) and any chip-level flow.

Release 1.2
-----------

Release 1.2 of Carob-VFE is commit 7ba7a89. It is ECO 1 on the routed databases of release 1.1.
Each partition's timing loop gains a gear shift, which pulls in on the programmed gains and tracks on
narrower ones after 16 segments (timing loop chapter, Gear shifting), and the top's equalizer
output-port registers are clocked at the hierarchy's mean arrival. The RTL stays frozen as release 1.1
has it. The change comes as a patch (``eco/``) that make applies to a copy of the RTL, the model and
the unit benches, and the layouts change by two scripted ECO stages on release 1.1's final databases,
which make still builds from their own inputs. ``doc/integration.rst`` says what changed for the chip:
nothing at the pins.

Deliverables
~~~~~~~~~~~~

The same views as in release 1.1, written by ``make handoff`` from ECO 1's final databases (handoff-5)
and committed under ``handoff/`` where they are small. The abstract, the pin table and both SDC files
are unchanged, and the models, clock arrivals, scan description and rules reports are new.

Figures against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requirement
     - release 1.1
     - release 1.2
   * - 129.15 MHz, setup and hold met at every corner and mode
     - branch +0.337 / +0.050 ns, top +0.382 / +0.090 ns; flat +0.228 / -0.002 ns
     - branch +0.172 / +0.050 ns, top +0.382 / +0.094 ns; flat +0.172 / +0.034 ns
   * - clock skew through the hierarchy at most 0.7 ns, insertion at most 5.1 ns
     - 0.665 ns and 3.31 ns
     - 0.665 ns and 3.31 ns
   * - the timing loop's rate range at the reset field length (field runs, bound 0.45)
     - ``field_fast`` missed (0.481)
     - the three runs and the lowest level pass (worst 0.404); 48 units per level unit missed (0.660,
       the pilot loop's level dependence, listed)
   * - output rate at least 21.52 MS/s
     - 21.527 MS/s
     - 21.527 MS/s
   * - static IR drop at most 2.0% (branch) and 1.0% (top)
     - 0.086% and 0.131%
     - 0.086% and 0.131%
   * - DRC, LVS, manufacturability rules
     - clean, every rule at zero
     - clean, every rule at zero
   * - die area at most 1,340,000 um2 (branch) and 6,950,000 um2 (top)
     - 1,137,469 um2 and 6,365,104 um2
     - unchanged
   * - about 138,000 cells as placed, 12 SRAMs
     - 163,322 cells (missed, listed)
     - 163,944 cells, 139,949 as synthesized (missed, listed)
   * - power on the workload, typical corner (reported)
     - 176.3 mW
     - 176.5 mW
   * - CI time (aim 30 minutes)
     - 27 minutes on a quiet machine
     - 44 minutes on a shared machine (``runs/ci-3.rst``)

Listed misses
~~~~~~~~~~~~~

Both stand in ``signoff/pending``: the size, and the field runs at 40 and 48 units per level unit,
whose cause is the pilot loop's level dependence (run level48-1). A gear for the pilot loop passed all
six field runs as a prototype (run pilot-gear-1) and is planned for the next ECO. Four mutant
survivors of the draw have neither a case nor a proof (``runs/mutants-4.rst``), and the integrator's
random walk during a re-acquisition (design review, row D2) is not changed.

What was run
~~~~~~~~~~~~

The release commit was checked out fresh with ``build/`` empty, its layouts were built there, and
``make signoff SIGNOFF_FLAGS=--release`` ran on them: SIGNOFF PASS at both levels (31 and 33 checks
passed), and the rules, rails, floorplan, hand-off, IR split, flat timing, scan shift, four-state,
equivalence and unit-bench checks passed. Its field runs built the bench from release 1.1's RTL, a
fault of the release commit's make, so they ran again after the fix (commit adad17e) on the release's
patched RTL, with the result in the table above (``runs/release-3.rst``). Not run at the release: CI
(ci-3, on commit 6196268), ``make records`` (records-4 is of equal layouts) and any chip-level flow.

Release 1.1
-----------

Release 1.1 of Carob-VFE is commit 6c0cfa5. It delivers ``vfe_top`` as a hard block for the chip, as
release 1.0 did, on IHP SG13G2 at 7.742 ns, with the RTL of the area recovery (frozen at commit
6d921cb) laid out again on outlines derived from its netlists. The function is bit-exact to release
1.0's apart from the latencies that the specification states: the timing loop's step 10 cycles after
the completing input (9 before), the T/2 output 8 cycles after it (6 before) and the window result 52
cycles after lag 511's on-time sample (35 before). ``doc/integration.rst`` says what changed for the
chip.

Deliverables
~~~~~~~~~~~~

The same views as in release 1.0, written by ``make handoff`` from the layouts of release 1.1 (run
handoff-4 in the integration notes) and committed under ``handoff/`` where they are small. The
sign-off command holds every committed view to the one that the release build wrote.

Figures against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requirement
     - release 1.0
     - release 1.1
   * - 129.15 MHz, setup and hold met at every corner and mode
     - branch +0.378 / +0.044 ns, top +0.251 / +0.066 ns; flat +0.118 / +0.051 ns
     - branch +0.337 / +0.050 ns, top +0.382 / +0.090 ns; flat +0.228 / -0.002 ns
   * - clock skew through the hierarchy at most 0.7 ns, insertion at most 5.1 ns
     - 0.43 ns and 3.41 ns
     - 0.665 ns and 3.31 ns (hold through the hierarchy missed by 2.4 ps at the fast corner, listed)
   * - output rate at least 21.52 MS/s
     - 21.526 MS/s
     - 21.527 MS/s
   * - static IR drop at most 2.0% (branch) and 1.0% (top)
     - 0.084% and 0.120%
     - 0.086% and 0.131%
   * - DRC, LVS, manufacturability rules
     - clean, every rule at zero
     - clean, every rule at zero
   * - die area at most 1,340,000 um2 (branch) and 6,950,000 um2 (top)
     - 1,331,199 um2 and 6,890,935 um2
     - 1,137,469 um2 and 6,365,104 um2
   * - coverage at least 90% of lines and branches, mutants 26 of 30 and 14 of 20 in control logic
     - top 97.4% and 97.6%, branch 97.9% and 98.0%; mutants 27 of 30 at both levels
     - top 97.5% and 97.7%, branch 97.8% and 98.0%; mutants 27 of 30 at both levels, 17 and 15 of 20 in control logic
   * - about 138,000 cells as placed, 12 SRAMs
     - 195,844 cells (missed, listed)
     - 163,322 cells, 139,749 as synthesized (missed, listed)
   * - power on the workload, typical corner (reported)
     - 216.2 mW
     - 176.3 mW
   * - CI time (aim 30 minutes)
     - about 46 minutes
     - 27 minutes on a quiet machine, 34 on 15 shared cores (``runs/ci-2.rst``)

Listed misses
~~~~~~~~~~~~~

All three stand in ``signoff/pending``. Flat timing through the hierarchy misses hold by 2.4 ps at
the fast corner on ``eq1_q[2]`` and ``eq1_q[0]``, whose registers sit on an early leaf of the top's
tree, while the top's own sign-off passes hold at +0.090 ns; an ECO of the top is the fix. The size is
163,322 cells as placed against about 138,000; as
synthesized the chip is within 1.3% of it, and the layout's repair, clock, tie and hold cells make the
rest (specification, Size). The 313-segment run at +200 ppm (``field_fast``) misses on the same two
blocks as in release 1.0, at 0.481 and 0.454 level rms against 0.45 (``runs/field-2.rst``). The timing
models now agree with the block within the tolerance on every figure, so the hand-off's model check
passes.

What was run
~~~~~~~~~~~~

The layouts were built from an empty build folder in a fresh checkout, as ``make eco-branch
views-branch eco-top`` with 8 threads on commit 07c94ef, whose layout inputs are the release commit's
own. The checkout was then moved to the release commit and ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` ran there, which redid no layout stage (``runs/release-2.rst``). Both
sign-off runs passed with the release bars and against the figures that signoff-4 recorded on the same
layouts with ``--record``, which the command refuses in a release run. ``make handoff`` passed, with
the model check within the tolerance on every figure. The rules, rail, floorplan, IR split, scan
shift, four-state and equivalence checks passed. ``make signoff`` ended with exit 2 on flat timing's
hold miss and ``field_fast``, both listed.

Not run at the release: CI (``runs/ci-2.rst``, on commit 1816a2f), ``make records`` (records-3, on
the same layouts), the reference model against the 313-segment runs, the field runs from random start
states or on netlists, and a chip-level flow on the hand-off views.

Release 1.0
-----------

Release 1.0 of Carob-VFE is commit 80c2c9f. It delivers ``vfe_top`` as a hard block for the chip,
with the four ``vfe_branch`` partitions and their twelve SRAMs inside, on IHP SG13G2 at 7.742 ns.

Deliverables
~~~~~~~~~~~~

The small views are committed under ``handoff/``, each with its generator named in its first line.
The large ones are rebuilt by ``make handoff`` into ``build/handoff/`` and are never committed. The
sizes are those of the release run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - GDS, partitions, SRAMs and fill merged
     - ``build/handoff/vfe_top.gds``
     - 100.0 MB
   * - abstract, reserved Metal5 tracks open
     - ``handoff/vfe_top.lef``
     - 193 kB
   * - timing models, functional mode with the scan ports' shift arcs
     - ``handoff/vfe_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - about 0.96 MB each
   * - constraints of each mode
     - ``handoff/vfe_top_func.sdc``, ``handoff/vfe_top_shift.sdc``
     - 4.5 kB, 3.0 kB
   * - pin positions and budgets
     - ``handoff/vfe_top_pins.csv``, ``handoff/vfe_top_pins.rst``
     - 21 kB, 41 kB
   * - scan description
     - ``handoff/vfe_top_scan.csv``, ``handoff/vfe_top_scan.rst``
     - 2.6 kB, 4.7 kB
   * - insertion delay to the port registers
     - ``handoff/vfe_top_clocks.csv``
     - 244 B
   * - rules check of both levels, abstract check, model check
     - ``handoff/rules_vfe_branch.txt``, ``handoff/rules_vfe_top.txt``, ``handoff/check_abstract.txt``,
       ``handoff/model_check.txt``
     - 1.6 kB, 2.8 kB, 3.0 kB, 9.6 kB
   * - final netlist
     - ``build/handoff/vfe_top.v``
     - 5.3 MB
   * - parasitics at slow, typical and fast
     - ``build/handoff/vfe_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 77 MB each

The sign-off command holds every committed view to the one that the release build wrote
(``[[rebuilt]]`` in the top's configuration). ``doc/integration.rst`` tells the engineer who places the
block how to use them.

Figures against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requirement
     - result at the release
   * - 129.15 MHz, setup and hold met at every corner and mode
     - branch +0.378 / +0.044 ns, top +0.251 / +0.066 ns (sign-off); through the hierarchy
       +0.118 / +0.051 ns (flat timing)
   * - clock skew through the hierarchy at most 0.7 ns, insertion at most 5.1 ns
     - 0.43 ns and 3.41 ns at the slow corner (flat timing)
   * - output rate at least 21.52 MS/s
     - 21.526 MS/s
   * - static IR drop at most 2.0% (branch) and 1.0% (top)
     - 0.084% and 0.120%
   * - DRC, LVS, manufacturability rules
     - clean at both levels; every rule of the project's rules check at zero
   * - die area at RTL freeze at most 1,340,000 um2 (branch) and 6,950,000 um2 (top)
     - 1,331,193 um2 and 6,890,953 um2
   * - coverage at least 90% of lines and branches, 85% of mutants caught
     - top 97.4% and 97.6%, branch 97.9% and 98.0%; mutants 90% at both levels (27 of 30), 80% in control logic
   * - about 138,000 cells as placed, 12 SRAMs
     - 195,844 cells, 12 SRAMs (missed, listed)

Listed misses
~~~~~~~~~~~~~

Both stand in ``signoff/pending``.

* The size is 195,844 cells as placed against about 138,000. The specification's size section gives
  the per-unit table, the cause of each excess, the planned size corrected to 195,800 for this
  microarchitecture at 64 correlator taps, and the RTL changes that would save about 27,000 cells.
* The 313-segment run at +200 ppm (``field_fast``) has two blocks of one receiver's output field at
  0.482 and 0.454 level rms from the fitted waveform, against the bench's bound of 0.45.

The timing models differ from the block by more than 1% or 0.5 ps on 17, 17 and 15 of the 556 port
figures at slow, typical and fast. Most are the ``cfg_data`` hold figures, up to 8 ps stricter in the
model. The model has no hold arc from the raw resets, whose removal the block's SDC does not time,
and one setup figure (``dc0_q[3]`` at typical) is 0.5 ps optimistic. ``handoff/model_check.txt``
lists every one.

What was run
~~~~~~~~~~~~

The release commit was checked out fresh with ``build/`` empty. Its layout stages first ran as
``make eco-branch views-branch eco-top`` on commit 01cc661, whose layout inputs are the release
commit's own. The stages are keyed on the content of their inputs, so ``make signoff
SIGNOFF_FLAGS=--release`` on the release commit redid none of them. It then ran, in this order, the
rules, rail and floorplan checks of both levels, the whole sign-off of ``vfe_branch`` with the release
bars, ``make handoff``, the whole sign-off of ``vfe_top`` with the release bars, the IR split, flat
timing, the scan shift check, the four-state check, the equivalence proofs and the field runs
(``runs/release-1.rst``). Both sign-off runs passed. ``make signoff`` ended with exit 2 on the field
runs alone, whose ``field_fast`` miss is listed. Its equivalence step proved the placed netlist in
place of the ECO's, because the target then picked the newest database by date; the corrected
target (commit ac1299c) proved both ECO netlists equal to the RTL on the same build. The figures recorded in ``runs/signoff.csv`` came from runs of the sign-off
command with ``--record`` on the same layouts just before, because the command does not record in a
release run.

Not run at the release: CI (``make ci``, which runs apart from the release), ``make records`` (its pictures are of the
same layouts, run records-2), the reference model against the 313-segment runs (too slow at 2,950
cycles a second), the field runs from random start states or on netlists, and no chip-level flow has
read the hand-off views.
