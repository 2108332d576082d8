Runs
====

Every run of the layout flow that decided something has a record of its own beside this table.
Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the setup uncertainty in, unless
the record says otherwise. Synthesis figures are the synthesis tool's estimate of the layout.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `synth-branch-1 <synth-branch-1.rst>`_
     - vfe_branch
     - synthesis
     - -0.10 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 990,020 (cells 740,940, SRAMs 249,080)
   * - `place-branch-1 <place-branch-1.rst>`_
     - vfe_branch
     - placement
     - -0.08
     - -0.08
     - -0.61 (ideal clock)
     - n/a
     - n/a
     - 1,131,763 (71%)
   * - `place-branch-2 <place-branch-1.rst>`_
     - vfe_branch
     - placement
     - 0.00 (worst +0.15)
     - 0.00
     - -0.61 (ideal clock)
     - n/a
     - n/a
     - 1,131,763 (71%)
   * - `synth-branch-2 <synth-branch-2.rst>`_
     - vfe_branch
     - synthesis
     - -0.10 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 806,930 (cells 557,850, SRAMs 249,080)
   * - `place-branch-3 <synth-branch-2.rst>`_
     - vfe_branch
     - placement
     - 0.00 (worst +0.25)
     - 0.00
     - -0.64 (ideal clock)
     - n/a
     - n/a
     - 910,949 (70%)
   * - place-branch-3 repaired
     - vfe_branch
     - placement, setup repaired
     - 0.00 (worst +0.69)
     - 0.00
     - n/a (ideal clock)
     - n/a
     - n/a
     - n/a
   * - `synth-top-1 <place-top-1.rst>`_
     - vfe_top
     - synthesis
     - +0.12 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 579,500 of the top's own
   * - `place-top-1 <place-top-1.rst>`_
     - vfe_top
     - placement
     - -9.57
     - -97.3
     - n/a
     - n/a
     - n/a
     - n/a
   * - `place-top-2 <place-top-1.rst>`_
     - vfe_top
     - placement
     - -6.93
     - -226.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - `place-top-3 <place-top-1.rst>`_
     - vfe_top
     - placement
     - -2.91
     - -170.6
     - n/a
     - n/a
     - n/a
     - n/a
   * - `place-top-4 <place-top-1.rst>`_
     - vfe_top
     - placement, setup repaired
     - 0.00 (worst +0.32)
     - 0.00
     - +0.05 (ideal clock)
     - n/a
     - n/a
     - 5,981,598 with the partitions
   * - `cts-branch-1 <route-branch-1.rst>`_
     - vfe_branch
     - clock tree, setup and hold repaired
     - 0.00 (worst +0.40)
     - 0.00
     - +0.10 (estimated wires)
     - n/a
     - n/a
     - 931,013 (72%)
   * - `route-branch-1 <route-branch-1.rst>`_
     - vfe_branch
     - global route; detailed route stopped (7 pins without access)
     - 0.00 (worst +0.32)
     - 0.00
     - +0.10 (estimated wires)
     - 0
     - n/a
     - 932,366 (72%)
   * - `route-branch-2 <route-branch-1.rst>`_
     - vfe_branch
     - GDS; rules check 13 clock shapes off Metal4 and Metal5
     - 0.00 (worst +0.32)
     - 0.00
     - +0.10 (estimated wires)
     - 0
     - 0
     - 932,393 (72%)
   * - `route-branch-3 <signoff-branch-1.rst>`_
     - vfe_branch
     - GDS, sign-off: 7 ports without a buffer
     - +0.327
     - 0.00
     - +0.024
     - 0
     - 0
     - 932,393 (72%)
   * - `route-branch-4 <route-branch-4.rst>`_
     - vfe_branch
     - GDS, sign-off: every layout check passes
     - +0.256
     - 0.00
     - +0.068
     - 0
     - 0
     - 932,725 (72%)
   * - `route-branch-5 <route-branch-4.rst>`_
     - vfe_branch
     - GDS, sign-off: every layout check passes
     - +0.109
     - 0.00
     - +0.079
     - 0
     - 0
     - 930,782 (72%)
   * - `cts-top-1 <route-top-1.rst>`_
     - vfe_top
     - clock tree, setup and hold repaired
     - -0.07 (scan_en at 0)
     - -0.07
     - +0.10
     - n/a
     - n/a
     - n/a
   * - `grt-top-1 <route-top-1.rst>`_
     - vfe_top
     - global route
     - +0.12 (flow)
     - 0.00
     - +0.10
     - 26,876
     - n/a
     - n/a
   * - `grt-top-10 <route-top-1.rst>`_
     - vfe_top
     - global route
     - +0.26 (flow)
     - 0.00
     - +0.10
     - 0
     - n/a
     - 6,007,929 with the partitions
   * - `route-top-1 <route-top-1.rst>`_
     - vfe_top
     - detailed route, stopped in the antenna rounds
     - n/a
     - n/a
     - n/a
     - 0
     - 47
     - n/a
   * - `route-top-2 <route-top-1.rst>`_
     - vfe_top
     - detailed route and marker hook, no antenna or clock hook
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 6,008,234 with the partitions
   * - `route-top-3 <route-top-1.rst>`_
     - vfe_top
     - GDS with the partitions merged; rules check 0, 0, 0; rails connected
     - -2.03 (sign-off, func)
     - -6.21
     - -1.51 (shift)
     - 0
     - 0
     - 6,008,234 with the partitions, fill aside
   * - `route-branch-6 <route-branch-6.rst>`_
     - vfe_branch
     - GDS and the ECO stage, sign-off slack, electrical and clocks pass
     - +0.237
     - 0.00
     - +0.122
     - 0
     - 0
     - 943,597 (86%)
   * - `signoff-branch-2 <signoff-branch-2.rst>`_
     - vfe_branch
     - whole sign-off of route-branch-6 with both ECO passes: all pass but mutants (open) and record
     - +0.081
     - 0.00
     - +0.122
     - 0
     - 0
     - 943,597 (86%)
   * - `route-top-4 <route-top-4.rst>`_
     - vfe_top
     - GDS and the ECO stage, wires fitted to the extraction; 3 slew pins, shift removal -0.005
     - +0.112 (sign-off)
     - 0.00
     - -0.005 (shift removal)
     - 0
     - 0
     - n/a
   * - `route-top-5 <route-top-5.rst>`_
     - vfe_top
     - channels blocked, two-pass ECO; sign-off slack, electrical, clocks pass; flat skew 1.01 ns
     - +0.085 (sign-off)
     - 0.00
     - +0.139
     - 0
     - 0
     - n/a
   * - `route-top-6 <route-top-6.rst>`_
     - vfe_top
     - tree bound 0.15 ns and the partitions' clock pins delayed; flat timing passes
     - +0.127 (flat)
     - 0.00
     - +0.122 (flat)
     - 0
     - 0
     - n/a
   * - `signoff-top-1 <signoff-top-1.rst>`_
     - vfe_top
     - whole sign-off of route-top-6: every layout check passes; rtl, levels and record fail
     - +0.326
     - 0.00
     - +0.146
     - 0
     - 0
     - 6,047,392 with the partitions
   * - `signoff-branch-3 <signoff-branch-3.rst>`_
     - vfe_branch
     - whole sign-off: all pass but the stale mutant row
     - +0.081
     - 0.00
     - +0.122
     - 0
     - 0
     - 943,597 (86%)
   * - `signoff-branch-4 <signoff-branch-3.rst>`_
     - vfe_branch
     - whole sign-off: SIGNOFF PASS
     - +0.081
     - 0.00
     - +0.122
     - 0
     - 0
     - 943,597 (86%)
   * - `signoff-top-2 <signoff-top-2.rst>`_
     - vfe_top
     - whole sign-off of route-top-6: SIGNOFF PASS, figures recorded
     - +0.326
     - 0.00
     - +0.146
     - 0
     - 0
     - 6,047,392 with the partitions
   * - `route-branch-7 <route-branch-7.rst>`_
     - vfe_branch
     - ECO on the level-neutral route and clock hooks; identical to the build before
     - +0.153 (ECO)
     - 0.00
     - +0.123 (ECO)
     - 0
     - 0
     - 943,597 (86%)
   * - `route-top-7 <route-top-7.rst>`_
     - vfe_top
     - ECO with ``core_clk`` on Metal5 on the level-neutral hooks; rules check 0, 0, 0
     - +0.241 (ECO)
     - 0.00
     - +0.135 (ECO)
     - 2,021 after the repairs
     - 0
     - n/a
   * - `size-1 <size-1.rst>`_
     - vfe_branch
     - ECO stage, tie cells shared after global placement; not kept
     - +0.120 (ECO)
     - 0.00
     - +0.123
     - 0
     - 0
     - 937,080 (85%)
   * - `size-2 <size-2.rst>`_
     - vfe_branch
     - ECO stage, hold margin 0.05 ns and met ends left alone: 379 hold cells in place of 1,347;
       sign-off slack and electrical pass
     - +0.378 (sign-off)
     - 0.00
     - +0.044 (sign-off)
     - 0
     - 0
     - 936,207 (85%)
   * - `size-3 <size-3.rst>`_
     - vfe_branch
     - ECO stage, SRAM clock pins 0.3 ns ahead; not kept
     - +0.312 (ECO)
     - 0.00
     - +0.084
     - 0
     - 0
     - 937,181 (85%)
   * - `size-4 <size-4.rst>`_
     - vfe_branch
     - ECO stage with repair in the late pass of global placement only; the trial without it
       stopped in detailed routing; not kept
     - +0.162 (ECO)
     - 0.00
     - +0.121
     - 0
     - 0
     - 937,167 (85%)
   * - `size-5 <size-5.rst>`_
     - vfe_top
     - ECO stage on the size-2 branch; sign-off slack and electrical pass, the flow-only
       ``scan_en`` path to ``u_branch2`` misses by 0.230 ns
     - +0.251 (sign-off)
     - 0.00
     - +0.066 (sign-off)
     - 0
     - 0
     - n/a
   * - `handoff-1 <handoff-1.rst>`_
     - vfe_top
     - hand-off views from route-top-6 (``make handoff``); abstract check passes, rules check of the
       top fails on ``core_clk`` on Metal3; views not committed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `handoff-2 <handoff-2.rst>`_
     - vfe_top
     - hand-off views from the final build (``make handoff``); rules and abstract checks read zero,
       15 to 17 model figures a corner over the tolerance; views committed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants-2 <mutants-2.rst>`_
     - both
     - sign-off mutants check after the bench changes: 27 of 30 caught at each level (90%), 16 of 20 in
       control logic; the survivors written up with their reasons
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants-3 <mutants-3.rst>`_
     - both
     - sign-off mutants check on the area recovery's draw: a richer drop case catches top mutant 1
       (top 27 of 30, 17 of 20 in control logic; branch 27 of 30, 15 of 20), and six survivors are
       proved equivalent with ``tests/mutants/prove.py``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants-4 <mutants-4.rst>`_
     - both
     - open survivors of release 1.1's draw: top 105 proved by parts (correlator within 24 cycles,
       branch within 28, bus time-out never taken); branch 107 and 102 proved on an SRAM read-timing
       model with a shadow of the mutated bank; four more stay open, 97 out of the bench's reach
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `retimed-1 <retimed-1.rst>`_
     - both
     - sign-off ``rtl`` check without ``[[retimed]]``, then with the entries narrowed to the 148 and 90
       registers that fail name pairing; passes at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route-8 <route-8.rst>`_
     - both
     - the final layouts from an empty build (0bd9a08), built again for the release (01cc661) with
       identical DEF and netlist; ECO functional pass +0.307 / +0.053 ns (branch), top +0.106 ns hold
     - +0.378 / +0.251 (sign-off)
     - 0.00
     - +0.044 / +0.066 (sign-off)
     - 0
     - 0
     - 1,331,193 / 6,890,953 (die)
   * - `release-1 <release-1.rst>`_
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` from a fresh checkout of 80c2c9f: SIGNOFF PASS at
       both levels, project checks pass but the listed ``field_fast``; ECO netlists proved at ac1299c
     - +0.378 / +0.251 (sign-off)
     - 0.00
     - +0.044 / +0.066 (sign-off)
     - 0
     - 0
     - 1,331,193 / 6,890,953 (die)
   * - `repair-top-1 <repair-top-1.rst>`_
     - vfe_top
     - ECO stage and sign-off slack; cells off the partitions placed by their nets' middles, the
       down-converter port registers back at their pins; 15% less global route wire, 5,154 repair
       buffers against 4,256
     - +0.423 (sign-off)
     - 0.00
     - +0.093 (sign-off)
     - 0
     - 0
     - n/a
   * - `gap-top-1 <gap-top-1.rst>`_
     - vfe_top
     - release 1.0 built again; sign-off slack against the flow's: the flow's extraction reads 2.4%
       more capacitance, and the ECO's port references are picked before it
     - +0.251 (sign-off)
     - 0.00
     - +0.066 (sign-off)
     - 0
     - 0
     - 6,890,935 (die)
   * - `handoff-3 <handoff-3.rst>`_
     - vfe_top
     - ``make handoff`` on release 1.0 rebuilt: the target fails on a model misfit; cfg_data hold and
       raw-reset removal mended, 1, 1 and 0 figures left over the tolerance
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `outline-top-1 <outline-top-1.rst>`_
     - vfe_top
     - global route of the release 1.1 netlists on five outlines; strips at 30% route, taller edge
       strips overflow
     - n/a
     - n/a
     - n/a
     - 741 to 22 edges
     - n/a
     - 6,365,104 (die)
   * - `route-9 <route-9.rst>`_
     - both
     - the layouts of release 1.1 from an empty build (07c94ef); ECO functional pass +0.319 / +0.052 ns
       (branch), +0.312 / +0.101 ns (top)
     - +0.319 / +0.312 (flow)
     - 0.00
     - +0.052 / +0.101 (flow)
     - 0 / 1 edge
     - 0
     - 1,137,468 / 6,365,104 (die)
   * - `field-2 <field-2.rst>`_
     - both
     - ``make field-runs`` on the RTL of release 1.1: ``field_fast`` misses on the same two blocks (0.481,
       0.454), ``field_slow`` and ``field_dead`` pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-4 <signoff-4.rst>`_
     - both
     - whole sign-off with ``--record`` on route-9: SIGNOFF PASS at both levels
     - +0.337 / +0.382 (sign-off)
     - 0.00
     - +0.050 / +0.090 (sign-off)
     - 0
     - 0
     - 1,137,469 / 6,365,104 (die)
   * - `ci-2 <ci-2.rst>`_
     - both
     - ``.ci/run`` on fresh clones: 34 minutes on 15 shared cores (1816a2f), 27 minutes on a quiet
       machine (52b4380)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-2 <release-2.rst>`_
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` on 6c0cfa5 over the route-9 layouts: SIGNOFF PASS at
       both levels; flat hold misses by 2.4 ps on two ports and ``field_fast`` misses, both listed
     - +0.337 / +0.382 (sign-off)
     - 0.00
     - +0.050 / +0.090 (sign-off)
     - 0
     - 0
     - 1,137,469 / 6,365,104 (die)
   * - `field-3 <field-3.rst>`_
     - both
     - the ``field_fast`` miss is loop noise from the detector's data noise, common to both antennas
       (the same blocks fail at -200 ppm with the same draws and at 60 dB); offsets (1, 3) on the
       timing filter's shifts bring field 3's worst block to 0.343 and both runs pass at 32 units,
       48 units fails at any gains
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco1-unit-1 <eco1-unit-1.rst>`_
     - both
     - the unit benches on the RTL of ECO 1, the timing bench through every mode change of the gear
       with pull-in starts and their waits: every bench passes at seeds 1 to 3 and the timing bench at
       4 and 5 (87 to 110 switches and 161 to 186 waits a seed); every negative break caught, seven of
       them in the gear
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `level48-1 <level48-1.rst>`_
     - both
     - the raised residual at 48 units is the pilot loop's turn, 3.3 degrees rms at 32 units and 4.7 at
       48, since its gain follows the level; 48 units' clipping at 32 units changes nothing (0.238
       against 0.230), no stage of the datapath saturates, and shifts (7, 14) leave only the two blocks
       of the timing excursion at 48 units
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco1-branch-1 <eco1-branch-1.rst>`_
     - vfe_branch
     - ECO 1 (the timing loop's gear shift) edited into release 1.1's routed branch: 145 cells added,
       none moved; equal to the patched RTL
     - +0.256 (sign-off)
     - 0.00
     - +0.050 (sign-off)
     - n/a
     - 0
     - 1,137,469 (die)
   * - `flat-hold-1 <flat-hold-1.rst>`_
     - vfe_top
     - ECO 1 of the top (``make eco1-top``): the 54 equalizer port registers clocked at the mean
       arrival through the hierarchy by 10 delay cells and buffers on their leaves, 6 hold cells;
       flat timing passes (hold +0.034 ns at the fast corner, skew 0.665 ns); sign-off's timing and
       layout checks pass
     - +0.382 (sign-off), +0.228 (flat)
     - 0.00
     - +0.094 (sign-off), +0.034 (flat)
     - n/a
     - 0
     - 6,365,104 (die)
   * - `pilot-gear-1 <pilot-gear-1.rst>`_
     - both
     - a pilot loop gear on ECO 1 (shifts +1/+1 after 2,048 detector errors): all six field runs pass,
       48 units with a worst block of 0.348 against 65 errors, 40 units 0.274 against 3 errors; turn
       4.5 to 2.7 degrees at 48 units; model lock at 20 kHz unchanged (2,419 symbols at 28 units)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `ci-3 <ci-3.rst>`_
     - both
     - ``.ci/run`` on a fresh clone of 6196268, the design with ECO 1: 44 minutes on a shared machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-3 <release-3.rst>`_
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` on 7ba7a89 from an empty build: SIGNOFF PASS of both ECO 1
       configurations and every own check but the field runs, which ran on release 1.1's RTL; run again
       after the make fix (adad17e): the 48-unit run misses, listed. Hand-off views of this build are
       handoff-5
     - +0.172 / +0.382 (sign-off)
     - 0.00
     - +0.050 / +0.094 (sign-off)
     - 0
     - 0
     - 1,137,469 / 6,365,104 (die)
   * - `eco1-unit-2 <eco1-unit-2.rst>`_
     - both
     - a unit bench of the pilot loop's gear on ECO 1's patched copy with the correlator's lock
       driven, cycle by cycle against a stepper that takes its gear from the pilot model's PilotLoop
       and agrees with it over a run with the lock toggling: every bench passes at seeds 1 to 3 (14
       switches, 4,738 to 5,029 tracking errors and 304 to 415 errors with the lock low a seed); all
       ten breaks of the gear caught, the two new ones of the lock among them, and every earlier break
       still caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants-5 <mutants-5.rst>`_
     - both
     - the parity decision's survivors (branch 25 and 90, top 100, now 101) caught by ``parity`` and
       ``window_edge``: branches 0 and 2 with open pilot loops behind down-converters 18 to 26.3 kHz
       off, which turn the middle PN63 against the first; no caught mutant lost and every run passes
       (branch 28 of 30 and 16 of 20, top 26 of 30 and 18 of 20)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `pilot-gear-2 <pilot-gear-2.rst>`_
     - vfe_branch
     - the pilot loop's gear in ECO 1, held while the lock is low (review E1): 266 cells added (209
       edit, 57 repair), SIGNOFF PASS of ``vfe_branch_eco1``; all six field runs pass, 48 units with
       a worst block of 0.348, 40 units 0.274; hand-off views handoff-6
     - +0.215 (sign-off)
     - 0.00
     - +0.050 (sign-off)
     - n/a
     - 0
     - 1,137,469 (die)
   * - `ci-4 <ci-4.rst>`_
     - both
     - ``.ci/run`` on a fresh clone of 79b4c28, with both gears: 39 minutes beside one mutant run of
       four jobs; the top's layout sets the time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-4 <release-4.rst>`_
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` on ce897a0 from an empty build, ECO 1 with both gears:
       SIGNOFF PASS of both ECO 1 configurations and every own check, the six field runs included
       (worst block 0.348 at 48 units); hand-off views equal handoff-6
     - +0.215 / +0.382 (sign-off)
     - 0.00
     - +0.050 / +0.094 (sign-off)
     - 0
     - 0
     - 1,137,469 / 6,365,104 (die)
   * - `ci-5 <ci-5.rst>`_
     - both
     - ``.ci/run`` on a fresh clone of d5fe5b5, release 1.3's record: 33 minutes on a quiet machine;
       the top's layout sets the time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `ci-6 <ci-6.rst>`_
     - both
     - ``.ci/run`` on a fresh clone of fa63e30, with the crossing bench and ``make pilot-steps``: 29
       minutes beside field runs on five cores; the project checks and the top's layout set the time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `ci-7 <ci-7.rst>`_
     - both
     - ``.ci/run`` on a fresh clone of 22c57f0, with the fade cases in the generator: 29 minutes on a
       quiet machine; the project checks end six minutes after the top's ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `pilot-gear-3 <pilot-gear-3.rst>`_
     - both
     - carrier steps on the pilot model's locked loop (``make pilot-steps``): at 28 units the tracking
       gains pull in 8 kHz within 883 symbols and 12 kHz within 2,302 with 2 slips in 10, not 3,456 as
       the chapter said, which now has the new figures; tracking offsets (1, 2) on a copy of the RTL:
       field runs at 28 to 48 units as with (1, 1) within 0.003 (48 units 0.345), model jitter 1.4
       and 2.3 degrees against 1.7 and 2.6, steps pulled in half as fast; (1, 1) kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `crossing-1 <crossing-1.rst>`_
     - vfe_top
     - a unit bench of the configuration crossing with a control or core reset at every offset from a
       request's last word to past its answer (review E9): a write is delivered whole and once exactly
       when the first ``core_clk`` edge after the launch comes before a control reset, or the fourth
       before a core reset, and never otherwise; every answer good or an error as the reset rules
       allow; seeds 1 to 3 pass (7,800 trials each) and all five breaks of the crossing are caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `fade-1 <fade-1.rst>`_
     - both
     - ``field_fast`` with antenna B of both receivers out for one field and for three, at 40 and 28
       units, on release 1.3's RTL: every run fails in receiver 1, whose branch B comes back on
       slipped labels. After one field it is combined 20 symbols late while its lock holds (at 28
       units it drifts on until the time base drops it), and after three its timing integrator walks
       past -2,000 ppm and it never finds a field sync again. Receiver 0's output passes, and the
       pilot loops come back within 2 to 31 segments from up to 44 kHz
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `fade-2 <fade-2.rst>`_
     - both
     - prototype for the next ECO on a copy of ECO 1's RTL: a faded branch coasts on its integrators
       while its input level shows no signal, waits for the next alignment once it has lost its lock,
       keeps its timing integrator within 366 ppm, and is re-centred when its field sync moves. Both
       short fades pass, the long fades fail only on the window of field sync 7 (lag 254 to 256 after
       a slip of 4 to 6 symbols), the six standard runs pass as before; the locked bench fails 4 of 12
       runs by a unit a sample until the pilot model takes the flag; about 510 cells a branch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `field-4 <field-4.rst>`_
     - both
     - ``make field-runs`` at f6d2b24 with the fade runs: the six runs of release 1.3 pass with release-4's
       worst blocks, and the four fade runs fail as in fade-1 (listed misses); 28 minutes on five cores
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `fold-1 <fold-1.rst>`_
     - both
     - revision 2.0 starts from ECO 1 folded into ``rtl/``: the sources are byte-equal to release 1.3's
       patched RTL, and ``make fold-proof`` proves the folded RTL equal to it at both levels (the top
       with its four partitions) in under two minutes; the generator writes release 1.3's twelve cases
       byte for byte, the eight unit benches and the top's bench pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `flow20-1 <flow20-1.rst>`_
     - both
     - the folded RTL through the ECO stage with ``scan_en`` held at 0 in the functional mode, shift
       hold repaired after the tree, and the ECO on sign-off's extraction one corner a session; the
       top's repair buffers on ``scan_en`` from 1,125 to 855, none from setup repair; the ECO's
       reading equals sign-off's at both levels (f74ac0f)
     - +0.384 / +0.848 (sign-off)
     - 0.00
     - +0.051 / +0.101 (sign-off)
     - 1 / 1 track
     - 0
     - 1,145,772 / 6,396,631 (die)
   * - `flow20-2 <flow20-2.rst>`_
     - both
     - flat timing of flow20-1's layouts: PASS, skew 0.479 ns at the slow corner, set by the top's own
       window with every partition inside it (release 1.3: 0.676, ``u_branch3`` 0.159 past the top);
       the equalizer port registers balanced in the top's tree stage, flat hold of the ports +0.147
     - +0.0505 (flat)
     - 0.00
     - +0.0506 (flat)
     - n/a
     - n/a
     - n/a
   * - `flow20-3 <flow20-3.rst>`_
     - both
     - CI's flow path (``ci-branch``, ``ci-top``) on a fresh copy of da506bf at 6 threads on a busy
       machine: every step passed in 2,002 s, the top's detailed route 756 s of it; final DEF files
       equal flow20-1's
     - +0.384 / +0.848 (flow)
     - 0.00
     - +0.051 / +0.101 (flow)
     - 1 / 1 track
     - 0
     - 1,145,772 / 6,396,631 (die)
   * - `fade-3 <fade-3.rst>`_
     - vfe_branch
     - revision 2.0's branch fade handling, from the prototype of fade-2: the presence flag stored with
       each sample (``out_present``), bounds loaded by a ``TIMING_RATE_HI`` write, the wait after a fade
       that missed a window, and the settling count behind ``peak_settled``; the locked bench passes at
       both levels and the RTL equals the model on short-field fade cases; 27,717 cells synthesized
       (+940)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `fade-4 <fade-4.rst>`_
     - vfe_top
     - the receiver's fade rules: a branch with its marker low gets zero weight, a returning branch is
       taken back on a settled peak at a field boundary, the reference moves to a weighted branch, a held
       branch restarts an unweighted receiver, and a moved branch is re-centred; the locked bench passes
       and the RTL equals the model on 14- and 18-field fade variants of ``workload``; +227 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `fade-5 <fade-5.rst>`_
     - vfe_branch
     - the branch after the second review of the fade plan (rows G1, G3, G4, G5, G7, G10): ``faded``
       cleared only after 32 blocks with the flag high, waits on an untrusted integrator and after 384
       quiet blocks, ``align_moved`` starts a new pull-in, the clamp a cycle after the update (integrator
       input at 5.06 ns in trial synthesis); the locked bench passes at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `unit-fade-1 <unit-fade-1.rst>`_
     - both
     - the timing, pilot, correlator and weight unit benches through every mode change of the fade
       handling, compared with the model in every cycle; all eight benches pass at seeds 1 to 3, and all
       64 breaks fail them, 34 in the fade handling
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `layout20-1 <layout20-1.rst>`_
     - both
     - the flow of flow20 on the fade RTL, from synthesis through the ECO stage in 12 minutes: branch
       31,870 cells placed, +0.462 / +0.066 ns at sign-off, every check but record passing; top 40,758
       cells, +0.507 / +0.101 ns, 24 sign-off checks passing before the disk filled
     - +0.462 (branch)
     - 0
     - +0.066 (branch)
     - 1 track
     - 0
     - 1,162,377 (branch die)
   * - `field-5 <field-5.rst>`_
     - both
     - the field runs with revision 2.0's first fade runs and the block check of the fields around each
       fade edge: on release 1.3 every fade run fails and the six standard runs pass; on the first fade
       RTL the six standard runs and long_fade pass, the rest fail on the first window after a wait,
       ref_fade, both_fade and delay_step
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `field-6 <field-6.rst>`_
     - both
     - twenty field runs after the second review of the fade plan, with modes, exempt spans and lag
       bounds computed by the plan's rules and four new runs: sixteen pass; delay_step fails on the RTL
       (a moved peak taken as settled), both_fade and both_fade_low on the exempt span after a restart,
       ref_fade on receiver 1's output count
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `field-7 <field-7.rst>`_
     - both
     - the four failing runs of field-6 after the correlator reports a moved peak as unsettled and the
       restart's exemption runs through the pull-in after the first found window: both_fade and
       both_fade_low pass, delay_step still fails (the weight unit keeps the stepped branch's ready
       bit), ref_fade fails on its output count alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `mutants-6 <mutants-6.rst>`_
     - both
     - the locked drift case fades antenna B of both receivers over a field sync, so the twelve runs
       reach the fade logic; branch coverage 97.2% to 98.0% of lines; survivors unchanged (branch 28 of
       30 and 15 of 20, top 27 of 30 and 18 of 20); four new proofs, among them bounds of what branch
       99 and top 7 change; branch 106 and top 5 stay open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `ci-8 <ci-8.rst>`_
     - both
     - ``.ci/run`` on a fresh clone of cd2920e, the integration of revision 2.0: passed in 27 minutes
       beside field runs and a mutant check; the layout flow sets the time
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `flow26-1 <flow26-1.rst>`_
     - both
     - both levels through the ECO stage with the outlines sized on the cells that placement starts
       from (scan flops and split tie cells): branch 61.9% at the floorplan, die 1,295,220 um2; top
       7,003,700 um2, over its 6,950,000 (listed); rules zero at both levels; the ECO stage's final
       judgement seen to fail on a shift-mode hold miss
     - +0.278 (top)
     - 0
     - +0.051 (branch)
     - n/a
     - 0
     - 7,003,700 (top die)
   * - `flow26-2 <flow26-2.rst>`_
     - both
     - release 1.3 built from ce897a0 and read by the mended checks: the top's clock layers read 48
       shapes on 15 nets behind its port-clock delay cells (0 before), the branch's starting
       utilization 69.3% (62.1% before)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,365,104 (top die)
   * - `tb-gap-1 <tb-gap-1.rst>`_
     - vfe_top
     - the time base keeps a placed branch within 2 to 510 and aligns on the gap against home, and a
       re-centring clears the branch's ready bit unless its latest window was settled: the new timebase
       bench and the weight bench fail before and pass after, nine unit benches pass and 72 breaks are
       caught, the locked bench passes at both levels, top mutants 27 of 30 and 18 of 20,
       19 of the 20 field runs pass, ``ref_fade`` failing on its output count as before
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `handoff-7 <handoff-7.rst>`_
     - vfe_top
     - hand-off views from the layouts of layout26-1 (``make handoff``): outline 3,907.68 x 1,769.04 um,
       1,054 reserved tracks open, rules zero at both levels, every model figure within 1% or 0.5 ps
       (largest 9.1 ps), ``scan_en``'s setup in the models 9.2536 ns at the slow corner, views committed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `tb-gap-2 <tb-gap-2.rst>`_
     - vfe_top
     - the alignment's bounds test home less the age difference rounded to the timing of the two
       writes: B 252 symbols from A with its writes 1 to 3 cycles after A's is aligned at every start
       phase, the timebase bench fails before and passes after, the locked bench passes, top
       mutants 27 of 30 and 18 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `handoff-8 <handoff-8.rst>`_
     - vfe_top
     - hand-off views from the partition of layout26-1 and the top of layout26-2 (``make handoff``),
       FAILED on one model figure, the typical setup of ``dc1_q[6]`` 0.9 ps optimistic (0.5 ps
       allowed, not traced). Outline 3,912.00 x 1,769.04 um, 1,054 reserved tracks open, rules zero at
       both levels, every other figure within 1% or 0.5 ps (largest 6.1 ps), views committed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `layout26-1 <layout26-1.rst>`_
     - both
     - both levels laid out again from the RTL of tb-gap-1 with the flow of flow26-1 and the top's
       strips at 38%; SIGNOFF PASS at both levels, flat timing, rules, scan shift, four-state and
       equivalence passing; 167,796 cells as placed
     - +0.057 (top)
     - 0
     - +0.051 (branch)
     - 0
     - 0
     - 6,912,842 (top die)
   * - `layout26-2 <layout26-2.rst>`_
     - vfe_top
     - the top laid out again with the rounded alignment of tb-gap-2, the branch kept from layout26-1;
       SIGNOFF PASS at both levels after the branch's run was repeated for the changed RTL, flat
       timing, rules, scan shift, four-state and equivalence passing, 19 of 20 field runs; 168,474
       cells as placed
     - +0.380 (top)
     - 0
     - +0.101 (top)
     - 0
     - 0
     - 6,920,484 (top die)
   * - `ci-9 <ci-9.rst>`_
     - both
     - ``.ci/run`` on fresh clones: f1ce6f7 passed in 18 minutes, 3e5ca2e in 24 minutes beside both
       levels' sign-off; the layouts reproduced the signed-off slack
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Pictures and path records
-------------------------

``make records`` draws the pictures below and writes the worst-path excerpts of
`paths.rst <paths.rst>`_ from both levels' final databases, without rebuilding them. The layout
pictures leave the signal wires out, so the cells show. Registers are coloured by block, and the
macros and partitions carry their names. The detail pictures show one corner with every wire and
the reserved Metal5 tracks, which are one track in four and too fine to show on the whole die. The
top's partitions are abstracts, so their SRAMs are drawn in from the branch's own DEF.

.. list-table::
   :header-rows: 1

   * - picture
     - shows
     - run
   * - ``vfe_branch_place.png``, ``vfe_top_place.png``
     - placed layouts (``make picture-branch``, ``make picture-top``)
     - the placements of commit c8be0cd
   * - ``vfe_branch_route.png``, ``vfe_top_route.png``
     - routed layouts with every wire (``make picture-final``)
     - the final databases of layout26-1 (branch) and layout26-2 (top)
   * - ``vfe_branch_layout.png``, ``vfe_top_layout.png``
     - cells, SRAMs, partitions and pins, with the registers of ``u_corr``, ``u_timing``,
       ``u_pilot``, ``u_dbuf`` and ``u_regs`` (branch) or of ``u_rx*_comb``, ``u_rx*_pt``,
       ``u_rx*_tb``, ``strip_*`` and ``u_cfg`` (top) in green, yellow, cyan, magenta and red
     - records-6
   * - ``vfe_branch_detail.png``, ``vfe_top_detail.png``
     - the corner of the delay buffer's SRAM (branch) and the edge of ``u_branch1`` at the strip
       (top), with Metal5 and its reserved tracks over the lower layers
     - records-6
   * - ``vfe_branch_density.png``, ``vfe_top_density.png``
     - placement density without fill cells, in bins of 20 um (branch) and 40 um (top)
     - records-6
   * - ``vfe_branch_clock.png``, ``vfe_top_clock.png``
     - the clock nets in cyan and their buffers and gates in red, over the registers and macros
     - records-6

Run records-6 is ``make records`` on the final databases of layout26-1 (branch) and layout26-2
(top), and replaces the pictures and excerpts of records-5. Records-5 is ``make records`` on ECO 1's final databases with both gears, the layouts of release
1.3, and replaces the pictures and excerpts of records-4, which was made on the layouts of release 1.2.
Records-4 replaced those of records-3, which was made on the layouts of release 1.1 (route-9).
Records-3 replaced those of records-2. Run records-2 was ``make records`` on the final build of both levels from the layout inputs of
commit 0bd9a08, whose ECO stages read the figures of size-2 (branch) and size-5 (top). It took
75 seconds on two cores. Its pictures and excerpts replace those of records-1, which was made on the
rebuilt databases of route-branch-6 and route-top-6. The readings of both runs are compared at the
end of `paths.rst <paths.rst>`_.
