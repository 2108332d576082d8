flat-hold-1: the equalizer port registers clocked at the hierarchy's mean
=========================================================================

Flat timing of release 1.1 through the hierarchy missed hold at the fast corner on three output
ports of receiver 1 (``eq1_q[2]``, ``eq1_q[0]`` and ``eq1_i[10]``, WNS -0.0024 ns, TNS -0.0048 ns,
in both modes), while the top's own sign-off passed. ECO 1 of the top moves the clock of the
equalizer port registers of both receivers to the mean clock arrival through the hierarchy, which is
where the port budgets count from in the flat netlist. It is a stage of its own, ``make eco1-top``,
on release 1.1's routed top (``build/flow/vfe_top/eco/results/6_final.odb``), and writes
``build/eco1/vfe_top``.

Cause
-----

Every port budget counts from the register whose clock arrival is nearest the mean of all registers
(``at_mean_arrival``). In the top's own sign-off the partitions are macros, so the mean is that of
the top's registers. Flat, the partitions' registers, about 4,480 in each, come in as well, and
they sit behind the partitions' own trees. The mean through the hierarchy is therefore 0.10 ns
later than the top's own at the fast corner and 0.18 ns later at the slow one:

.. list-table:: Mean clock arrival of ``core_clk`` (midway between early and late)
   :header-rows: 1

   * - corner
     - top alone (sign-off)
     - through the hierarchy
     - reference register, flat
   * - fast
     - 1.240 ns
     - 1.338 ns
     - ``u_branch1/u_corr.u_chain.stage[20].sum_q[0]``
   * - slow
     - 2.693 ns
     - 2.876 ns
     - ``u_branch1/u_timing.sym_pos[3]``

The 54 registers that drive the equalizer outputs (``eq_i_port``, ``eq_q_port``, ``eq_valid_port``,
``eq_seg_sync_port`` and ``eq_field_sync_port`` of both receivers) sit on ten leaves of the top's
tree that arrive 0.145 to 0.167 ns before that mean at the fast corner. Their clock-to-output and
output buffer do not cover the gap and the 50 ps of hold uncertainty on the worst port (the clock
times below are early arrivals, with the 5% derate):

::

    Endpoint: eq1_q[2] (output port clocked by core_clk), fast corner, flat
       1.113 ^ eq_q_port[1][2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)    leaf clknet_leaf_135_core_clk
       1.246 v eq_q_port[1][2]$_DFF_PP0_/Q
       1.318 v output3990/X (sg13g2_buf_1)
       1.319   data arrival time
       1.271 ^ u_branch1/u_corr.u_chain.stage[20].sum_q[0]$_DFF_PN0_/CLK (the budget's reference)
       1.321   data required time, with 0.050 ns of uncertainty
      -0.002   slack (VIOLATED)

Every output port of the top was checked. The configuration and status ports run on ``ctrl_clk``,
whose tree lies wholly in the top, and hold by 0.28 ns or more flat. The scan outputs come from
functional registers, whose other loads a later clock would also shift, and hold by 0.034 ns or
more (``scan_out[34]`` from ``u_rx0_tb.aligned_wr[3]``). So only the equalizer port registers,
whose outputs reach nothing but their port and the next scan input, are moved.

The change
----------

``make eco1-top`` runs these steps, each keyed on the content of its inputs:

#. OpenROAD writes the netlist and one SPEF a corner of release 1.1's top and of the partition's
   final layout (``flow/scripts/eco1_extract.tcl``), with sign-off's cut resistances and the kit's
   extraction rules. Both are identical to sign-off's below the header.
#. OpenSTA links the top and its four partitions flat, one corner a session, reads the SDC after
   the parasitics, so that the reference register is picked on the extracted tree, and writes the
   mean arrival and every output port's register, leaf, arrival and input slacks
   (``flow/scripts/eco1_top_arrivals.tcl``, ``reports/arrivals_*.txt``).
#. The clock ECO (``flow/scripts/eco1_top_clock.tcl``) puts a delay cell and a buffer between each
   of the ten leaves and the port registers' clock pins (``insert_buffer -load_pins``). It tries four
   delay cells and two drivers on placement estimates and keeps the pair whose added delay comes
   nearest the gap at both corners with the clock-pin slew under 0.15 ns at the typical corner.
   Five scan inputs and one data input whose hold the later clock would take under the flow's margin
   of 0.1 ns get a delay cell. Only the new cells are legalized, every other cell is locked, and the
   42 nets of the new cells are routed again (incremental global route, ``dbWire_destroy``, detailed
   route, antenna repair), then filled. The flow's final report and GDS follow, as in the ECO stage
   of release 1.1.
#. OpenROAD extracts the result again and times the top alone in one session per corner and mode,
   as sign-off does, and OpenSTA writes the flat arrivals of the result (``reports/after_*.txt``).

::

    leaf clknet_leaf_134_core_clk: 8 registers, gap 0.314 / 0.165 ns (slow / fast), sg13g2_dlygate4sd1_1 and sg13g2_buf_4 add 0.354 / 0.147 ns, slew 0.058 ns
    leaf clknet_leaf_135_core_clk: 8 registers, gap 0.315 / 0.166 ns (slow / fast), sg13g2_dlygate4sd1_1 and sg13g2_buf_4 add 0.351 / 0.147 ns, slew 0.057 ns
    clock ECO: 26 cells added, 42 nets to route again
    clock ECO: router violations report of 0 bytes
    clock ECO: 0 cells of the routed top moved

The cells' delay grows 2.4 times from the fast to the slow corner and the gap only 1.9 times, so the
registers now sit 5 to 37 ps before the mean at the fast corner and 0 to 76 ps after it at the slow
one:

.. list-table:: Port registers by leaf (``clknet_leaf_N_core_clk``), mean clock arrival before and after (ns)
   :header-rows: 1

   * - leaf
     - registers
     - driver after ``sg13g2_dlygate4sd1_1``
     - fast
     - slow
   * - 70
     - ``eq_i_port[1][7..9]``
     - ``sg13g2_buf_2``
     - 1.179 -> 1.311
     - 2.570 -> 2.892
   * - 71
     - ``eq_i_port[1][0..6]``, ``[11]``
     - ``sg13g2_buf_4``
     - 1.193 -> 1.331
     - 2.604 -> 2.935
   * - 134
     - ``eq_q_port[1][0,1,3,4,7,8]``, ``eq_i_port[1][10]``, ``eq_field_sync_port[1]``
     - ``sg13g2_buf_4``
     - 1.173 -> 1.318
     - 2.562 -> 2.911
   * - 135
     - ``eq_q_port[1][2,5,6,9..11]``, ``eq_valid_port[1]``, ``eq_seg_sync_port[1]``
     - ``sg13g2_buf_4``
     - 1.172 -> 1.317
     - 2.560 -> 2.909
   * - 137
     - ``eq_i_port[0][6]``
     - ``sg13g2_buf_2``
     - 1.192 -> 1.322
     - 2.608 -> 2.931
   * - 138
     - ``eq_field_sync_port[0]``
     - ``sg13g2_buf_2``
     - 1.172 -> 1.301
     - 2.563 -> 2.877
   * - 139
     - ``eq_i_port[0][0..5,8,9]``
     - ``sg13g2_buf_4``
     - 1.192 -> 1.332
     - 2.607 -> 2.949
   * - 140
     - ``eq_q_port[0][0..4,10,11]``, ``eq_i_port[0][11]``
     - ``sg13g2_buf_4``
     - 1.191 -> 1.333
     - 2.605 -> 2.953
   * - 299
     - ``eq_q_port[0][5..7]``, ``eq_i_port[0][7,10]``, ``eq_valid_port[0]``, ``eq_seg_sync_port[0]``
     - ``sg13g2_buf_4``
     - 1.178 -> 1.325
     - 2.575 -> 2.929
   * - 305
     - ``eq_q_port[0][8,9]``
     - ``sg13g2_buf_2``
     - 1.171 -> 1.303
     - 2.571 -> 2.894

The mean through the hierarchy stays at 1.338 ns (fast) and 2.877 ns (slow). The reference
registers picked on the extracted tree are now ``u_rx1_comb.sum_re[9]`` and
``u_rx1_pt.u_sincos.y_held[2][8]``, two top registers that lie nearer that mean than any flop of the
partitions.

The hold cells (``sg13g2_dlygate4sd1_1``) stand before the scan inputs of ``eq_field_sync_port[1]``,
``eq_i_port[0][0]``, ``eq_i_port[0][8]``, ``eq_q_port[0][5]`` and ``eq_valid_port[1]``, whose
chains arrive from registers that keep their clock, and before the data input of
``eq_valid_port[0]`` (0.226 ns of hold before the ECO).

Results
-------

Flat timing (``make flat-timing-eco1``, ``build/checks/flat_eco1``) reads the ECO's netlist and
parasitics with the partition's final layout (release 1.1's, ``ECO1_BRANCH_FINAL``). The top alone is
timed by ``make eco1-top`` in OpenROAD on the same extraction, which gives sign-off's release 1.1
figures exactly on the layout before the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
   * - flat setup, slow / fast corner (ns)
     - +0.228 / +1.776
     - +0.228 / +1.775
   * - flat hold, slow / fast corner (ns)
     - +0.157 / -0.0024 (``eq1_q[2]``)
     - +0.159 / +0.034 (``scan_out[34]``)
   * - flat hold of the equalizer ports, slow / fast (ns)
     - +0.157 / -0.0024
     - +0.473 / +0.124 (``eq0_field_sync``)
   * - flat setup of the equalizer ports, slow / fast (ns)
     - +2.098 / +2.391
     - +1.751 / +2.246 (``eq1_i[3]``)
   * - insertion delay, slow / fast (ns, limit 5.1)
     - 3.312 / 1.552
     - 3.312 / 1.552
   * - skew, slow / fast (ns, limit 0.7)
     - 0.665 / 0.338
     - 0.665 / 0.338
   * - the top's own setup, slow / fast (ns)
     - +0.382 / +1.879
     - +0.382 / +1.876
   * - the top's own hold, slow / fast (ns)
     - +0.311 / +0.0905
     - +0.311 / +0.0940

At the fast corner ``eq1_q[2]``, ``eq1_q[0]`` and ``eq1_i[10]`` now hold by +0.138, +0.140 and
+0.141 ns flat. The shift mode reads the same hold as the functional one flat (-0.0024 before, +0.034 after) and
+0.240 ns at the slow corner after. Skew and insertion delay stay as they were, since the moved
registers are neither the earliest nor the latest. The slow corner's flat skew is still 0.665 ns
against 0.7.

Sign-off
--------

The top's sign-off ran on the ECO's DEF and GDS from a scratch copy of its configuration that
includes the ECO 1 limits (``signoff run SCRATCH.toml --only timing,layout -j 4``, 12.7 minutes).
Every timing and layout check passed:

::

    PASS  slack        48 of 48 items passed, 362 s
    PASS  clocks       16 of 16 items passed, 620 s
    PASS  routing      6 of 6 items passed, 584 s
    PASS  ir           2 of 2 items passed, 758 s
    figures: ... power_mw=176.35 period_ns=7.742 setup_slack_ns=0.38176 hold_slack_ns=0.093989 ...
    SIGNOFF PARTIAL vfe_top_eco1 (not signed off): 15 passed; not run: lock, design, bench, ...

.. list-table:: The top's sign-off, release 1.1 (release-2) against ECO 1
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
   * - setup slack, slow / typical / fast, functional mode (ns)
     - +0.382 / +1.567 / +1.879
     - +0.382 / +1.563 / +1.876
   * - hold slack, slow / typical / fast, functional mode (ns)
     - +0.311 / +0.173 / +0.0905
     - +0.311 / +0.195 / +0.0940
   * - worst port register against the top's mean, slow (ns, at most 0.5)
     - 0.276
     - 0.272
   * - clock-pin slew at the typical corner (ps, at most 150)
     - 58.2
     - 58.2
   * - power on the workload, IR drop
     - 176.3 mW, 0.131%
     - 176.35 mW, 0.131%

A first version of the ECO put one delay cell alone on each leaf. Its timing was the same, but the
clock check failed: ``sg13g2_dlygate4sd1_1`` on the eight clock pins of ``clknet_leaf_134_core_clk``
gave 152.97 ps of slew at the typical corner. The buffer after each delay cell, and the slew bound in
the choice of cells, came from that run.

Stage time
----------

A run of ``make eco1-top`` from an empty ``build/eco1/vfe_top`` took 8.4 minutes on 4 threads, on
a machine that other jobs kept at a load of 15. The two flat arrival runs took 2.3 minutes each,
the extractions of the partition and of both tops a little over a minute in all, the timing
sessions 1.3 minutes, and the ECO with its route 16 seconds, followed by 27 seconds of final report
and GDS. ``make flat-timing-eco1`` took 2.7 minutes. The DEF and netlist of that run are identical to
those that sign-off read. The GDS differs in its bytes from the earlier run's, and was not compared
further, since neither DRC nor LVS was run.

Not checked
-----------

The hand-off views of the top, the equivalence proof of its final netlist, the gate-level
simulation, DRC and LVS were not run on the ECO's layout, and ``flat_hold`` stays in the pending
list until they are. The partition is release 1.1's. The partition's ECO will bring its final layout
and views in through ``ECO1_BRANCH_FINAL`` and ``ECO1_BRANCH_VIEWS``, and the stage then runs again
from the flat arrivals on, since its clock arrivals set the mean.
