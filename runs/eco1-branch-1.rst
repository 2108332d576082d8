eco1-branch-1: ECO 1 on release 1.1's routed branch
===================================================

ECO 1 gives the timing loop a gear shift. After each load of the filter's integrator or a lost
lock, the filter runs on the programmed gains for 32 errors, then on tracking gains, which are the
programmed ones plus 1 (proportional) and plus 3 (integral), held at 15. A fresh synthesis of the
patched RTL renumbers nearly every generated gate name, so the change was made as an edit of
release 1.1's routed partition database (``build/flow/vfe_branch/eco/results/6_final.odb``) instead.
The fresh synthesis serves only as the reference of the equivalence checks.

Edit
----

``flow/scripts/eco1_branch.tcl`` reads the switch count and both offsets from the localparams of
the patched ``timing_loop.sv`` and the names of the six new registers from the fresh synthesis
(``u_timing.switch_count[0..4]$_DFFE_PN0P_`` and ``u_timing.tracking_gains$_DFFE_PN0P_``). It then
adds the registers as scan flops with reset, the gear's next-state logic, and one select for each
of the eight gain bits that the filter reads. Each new combinational cell and net is named
``eco1_*`` after its output. The logic reads the Q nets of ``u_regs.timing_gain[*]``,
``u_regs.timing_closed``, ``u_regs.rate_load``, ``u_timing.u_detector.err_valid``,
``u_timing.u_counter.aligned``, ``locked`` and ``u_corr.locked``. Registers that reset to 1 hold
their complement in IHP's flops, which reset to 0, so their polarity is taken from the reset value
in the register's name.

Each load of a gain register's Q net is followed forward to the registers it feeds. The 118 loads
that reach only the filter's registers (``u_timing.u_filter.*``) moved to the new gain nets, and
the read-back, the register's own hold mux and the scan data inputs kept the old nets. A buffer
or inverter that feeds both is followed further, and any other cell that feeds both stops the edit.

The new cells start at the mean place of the cells they meet and are legalized with every old cell
locked. They moved 15 um on average, and ``u_timing.switch_count[1]``, which found no room nearer,
108 um. Each new register takes the leaf clock, reset and scan-enable nets of the nearest old
register whose net has fewer than 8 loads, so the tree is kept as it stands. The six registers
joined chain 7, the shortest, after ``u_timing.u_interpolator.held_1[19]``. Global routing runs
incrementally, every net at a new cell or with a moved load loses its wires (139 nets), and the
detailed route runs with the level's own hooks around it.

Repair
------

The repairs run one corner a session. Each reads OpenROAD's extraction of the previous step's DEF
(``flow/scripts/eco1_extract.tcl``, with the settings of ``extract_corners.tcl``), and reads the
SDC after it, so that the port budgets take that corner's own reference register, as gap-top-1
asked. Every old cell is held (no resizing and no moves), so only the ECO's cells and new buffers
change.

The first build made each gain select from a ripple adder of the offset, an OR for the saturation
and a mux. It missed setup at the slow corner by 0.415 ns, from ``u_regs.timing_gain[4]`` through
the adder's carry chain and the mux into the filter's shifter and rounding adder to
``u_timing.u_filter.integ_step[23]``. That path had about 0.84 ns to spare before the ECO, and the
adder and mux took 1.25 ns of it. Each gain bit is now a sum of products of the four gain bits and
the tracking flag, found from its truth table, and built as two levels of NAND gates in the polarity
that the register's output has. The first session repairs the fanout of the new nets and setup. It
left this path 0.048 ns short, and a second setup pass on a fresh extraction added 40 buffers and
met it. Both keep 0.15 ns in hand, because with 0.05 ns the route and the extraction after it took
66 ps from the repair's own estimate. The repair's legalization pushed two held cells aside by a
site, and the script put them back before legalizing the buffers. Hold at the fast corner needed
nothing in either mode. ``make eco1-branch`` prints the state that each session starts from (the
fanout and setup pass, the second setup pass, hold in both modes), then that of the final layout at
each corner and mode:

::

   == slow corner, vfe_branch_func worst slack max -0.996 worst slack min 0.159
   == slow corner, vfe_branch_func worst slack max -0.048 worst slack min 0.159
   == fast corner, vfe_branch_func worst slack max 1.019 worst slack min 0.050
   == fast corner, vfe_branch_shift worst slack max 17.628 worst slack min 0.051
   == slow corner, vfe_branch_func worst slack max 0.255 worst slack min 0.159
   == slow corner, vfe_branch_shift worst slack max 15.830 worst slack min 0.194
   == fast corner, vfe_branch_func worst slack max 1.019 worst slack min 0.050
   == fast corner, vfe_branch_shift worst slack max 17.628 worst slack min 0.051

.. list-table:: Cells added (none moved, removed or resized)
   :header-rows: 1

   * - step
     - cells
     - by kind
   * - edit
     - 94
     - 6 ``sdfrbpq_1``, 21 ``inv_1``, 18 ``nand2_1``, 15 ``nand3_1``, 15 ``and2_1``, 6 ``nand4_1``,
       5 ``xor2_1``, 4 ``and4_1``, 2 ``nor2b_1``, 1 ``nor3_1``, 1 ``or2_1``
   * - repair
     - 51
     - 38 buffers (21 ``buf_1``, 10 ``buf_2``, 4 ``buf_4``, 3 ``buf_8``), 13 inverters

Sign-off's frozen check reads 145 cells added, 0 moved, 0 removed, 0 resized and 247 nets rerouted,
with the pins, their order, the outline and the placement of every old cell unchanged. The fill
cells are placed again around the new ones. The scan chains hold 564 registers each and chain 7
holds 563 (4,511 in all).

Timing
------

.. list-table:: Sign-off slack, functional mode (ns)
   :header-rows: 1

   * - corner
     - release 1.1 setup / hold
     - ECO 1 setup / hold
   * - slow
     - +0.337 / +0.159
     - +0.256 / +0.159
   * - typical
     - +0.791 / +0.091
     - +0.790 / +0.091
   * - fast
     - +1.019 / +0.050
     - +1.018 / +0.050

The worst setup path is now the new one, ``u_timing.tracking_gains`` to
``u_timing.u_filter.integ_step[23]``. The shift mode reads the same figures as before within 1 ps.

Run
---

.. list-table::
   :header-rows: 1

   * - target
     - does
     - time
   * - ``make eco1-synth-branch``
     - synthesis of the patched RTL into ``build/eco1/vfe_branch/results/synth.v``
     - 9 s
   * - ``make eco1-edit-branch``
     - the edit, placement, scan, clock and routing
     - 4 s
   * - ``make eco1-branch``
     - six extractions of about 20 s, five repair sessions of 10 to 16 s, the flow's final report
       and GDS, the final SPEF of each corner and four timing reports
     - 3 min 50 s
   * - ``make eco1-views-branch``
     - abstract and slow, typical and fast views in ``build/eco1/vfe_branch/views``
     - 30 s
   * - ``make equivalence-eco1-branch``
     - the two-step proof against the patched RTL
     - 34 s
   * - ``signoff run signoff/vfe_branch_eco1.toml --only logic,timing,layout -j 8``
     - ``SIGNOFF PARTIAL``, 21 passed, none failed
     - 17 min

The proof passed both steps with exit 0: the RTL against a repeat of the fresh synthesis in 14 s,
and that netlist against the ECO's final netlist in 4 s. To see it fail, the edit was run once on a
copy of the RTL with the proportional offset set to 2, and the proof of that netlist ended with
exit 2 at ``u_timing.u_filter.prop_step[0]``, which the target reports as a failure.

The whole sign-off run (``signoff run signoff/vfe_branch_eco1.toml -j 8``, 22 minutes) passed
every check but the record, which had no row for this configuration yet:

::

   PASS  frozen       4 of 4 items passed, 277 s
   PASS  drc          3 of 3 items passed, 984 s
   PASS  bench        15 of 15 items passed, 988 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vfe_branch_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The bench ran on the cases generated from the patched model, the goals read 145 cells added (at
most 160) and none moved, and power on the workload came to 33.7 mW, as before. A second whole run
with ``--record`` (17 minutes) wrote the configuration's 14 figures into ``signoff.csv`` and passed:

::

   SIGNOFF PASS vfe_branch_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Built again on the revised gear
-------------------------------

Everything above was measured on the first gear rule, whose hold included the lock's fall. The
review of the plan (rows D1 and D5 of the design review) replaced that by a pull-in wait: a window
without a peak or an acquisition start holds the acquisition gains until the next alignment. The
edit script now adds a seventh register, ``u_timing.pull_in_wait``, with its set and clear logic and
a four-input hold, and no longer reads ``locked`` or ``u_corr.locked``. A first version also took the
hold into the gain selection, so that an error in a hold's own cycle would use the acquisition gains.
That put four gates in front of the shifters, and after repair the slow corner still missed setup by
1.555 ns at ``u_timing.u_filter.integ_step[23]``, so the selection follows the gear register alone,
as the plan now states.

The build on the revised patch (``make eco1-branch eco1-views-branch equivalence-eco1-branch`` on
commit 95fa4b9 of the patch, 8 threads) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - first gear rule
     - revised gear rule
   * - cells added (none moved, removed or resized)
     - 145
     - 149 (31,058 as placed against 30,909)
   * - slow-corner setup, sign-off (ns)
     - +0.256
     - +0.172
   * - hold, sign-off (ns)
     - +0.050
     - +0.050
   * - power on the workload (mW)
     - 33.7
     - 33.7
   * - scan chain 7
     - 563
     - 564 (7 new flops)
   * - equivalence with the patched RTL
     - exit 0
     - exit 0

The worst setup path is again the gain selection into ``u_timing.u_filter.integ_step[23]``. The
figures of the revised build come from ``signoff run signoff/vfe_branch_eco1.toml --record --only
timing,layout -j 6``, which renewed those rows of ``signoff.csv``. The whole run is part of the
release (``runs/release-3.rst``).
