flow20-2: the equalizer port registers and the flat skew
========================================================

The top's tree stage now balances the clock of the equalizer port registers to the mean arrival
through the hierarchy, which ECO 1 did on release 1.1's routed top (flat-hold-1). Flat timing was run
on the layouts of flow20-1 and, for comparison, on release 1.3's databases, with the script now
printing each level's window of clock arrivals.

The port registers in the tree stage
------------------------------------

``flow/scripts/top_port_clock.tcl`` runs in the hook after the tree, once the partitions' clock pins
are balanced and before timing repair. It takes the mean over the top's registers from the tree and
over each partition's flops from its clock pin's arrival and the count and mean latency that the
partition's views write (4,527 sinks, 1.4186 ns slow and 0.6011 ns fast in flow20-1). A leaf whose
port registers arrive more than 0.05 ns before that mean at the fast corner gets a delay cell and a
driver, the pair chosen as in ECO 1.

In an earlier build of the same flow (before the ``scan_en`` tree was held) the stage balanced nine
of twelve leaves:

::

    Mean arrival of core_clk at slow: top 2.542 ns, hierarchy 2.584 ns over 22564 registers
    Mean arrival of core_clk at fast: top 1.109 ns, hierarchy 1.145 ns over 22564 registers
    Equalizer port registers: 54 on 12 leaves
    Leaf clknet_leaf_160_core_clk: 8 registers, gap 0.111 / 0.057 ns (slow / fast), sg13g2_buf_1 and sg13g2_buf_4 add 0.221 / 0.094 ns, slew 0.078 ns
    Leaf clknet_leaf_347_core_clk: 7 registers, 0.042 ns before the mean at fast, left
    Equalizer port registers: 9 leaves balanced

In flow20-1's final build the tree already put every such leaf within 0.018 ns of the mean, and the
stage added nothing:

::

    Mean arrival of core_clk at fast: top 1.325 ns, hierarchy 1.343 ns over 22564 registers
    Equalizer port registers: 54 on 10 leaves
    Leaf clknet_leaf_328_core_clk: 6 registers, 0.018 ns before the mean at fast, left
    Equalizer port registers: 0 leaves balanced

Flat through the hierarchy at the fast corner (OpenSTA, both final netlists and sign-off's
extraction, functional mode), the mean arrival is 1.380 ns, the budgets count from
``u_branch0/u_timing.u_interpolator.held_1[18]``, and the equalizer outputs hold by 0.147 ns
(``eq0_q[7]``) and meet setup by 2.236 ns (``eq0_q[5]``), against 0.0024 ns short in release 1.1.

Flat timing
-----------

``make flat-timing`` on flow20-1's layouts (``build/checks/flat-3``) passed at both corners and in
both modes:

::

    FLAT slow func setup_wns 0.0505 >= 0 PASS
    FLAT slow func hold_wns 0.1653 >= 0 PASS
    FLAT slow func insertion_core_clk 3.3994 <= 5.1 PASS
    FLAT slow func skew_core_clk 0.4788 <= 0.7 PASS
    FLAT fast func setup_wns 1.8950 >= 0 PASS
    FLAT fast func hold_wns 0.0506 >= 0 PASS
    FLAT fast func insertion_core_clk 1.5554 <= 5.1 PASS
    FLAT fast func skew_core_clk 0.2902 <= 0.7 PASS
    FLAT slow shift hold_wns 0.2003 >= 0 PASS
    FLAT fast shift hold_wns 0.1013 >= 0 PASS
    flat_timing: PASS

.. list-table:: Late clock arrivals of ``core_clk`` at the slow corner, by level (ns)
   :header-rows: 1

   * - window
     - release 1.3
     - flow20-1
   * - top's own registers (4,456)
     - 2.647 to 3.164, mean 2.832
     - 2.921 to 3.399, mean 3.059
   * - ``u_branch0`` (4,527)
     - 2.877 to 3.127, mean 3.054
     - 3.067 to 3.303, mean 3.230
   * - ``u_branch1``
     - 2.827 to 3.076, mean 3.003
     - 3.024 to 3.260, mean 3.187
   * - ``u_branch2``
     - 2.791 to 3.040, mean 2.967
     - 3.117 to 3.352, mean 3.280
   * - ``u_branch3``
     - 3.073 to 3.323, mean 3.250
     - 3.141 to 3.376, mean 3.304
   * - flat skew
     - 0.676 (``u_branch3`` against the top's earliest leaf)
     - 0.479 (the top's own window)

Release 1.3's figures come from the same script on its databases (the top of ECO 1 and the partition
as its sign-off extracted it, ``build/checks/flat-rel13``); the skew equals release-4's 0.6755. There
the partitions' windows were 0.25 ns wide and ``u_branch3`` sat 0.29 ns after the middle of the top's
window, so its last flops ended 0.159 ns past the top's latest leaf. In flow20-1 every partition's
window lies inside the top's, and the skew is the top's own window: its earliest leaf is
``dc_i_port[0][4]`` by the clock port, and its latest ``u_rx1_tb.snap_ref_gap[1]``. An earlier build
of the same flow read 0.528 ns, also the top's own window (2.369 to 2.897 ns, partitions 2.578 to
2.847 ns). The budget that follows is in the physical chapter (Clock latency budget).

The flat setup figure, +0.0505 ns, is the delay buffer's SRAM read (``u_branch0/u_dbuf.u_sram``,
6.77 ns of access time), which flat timing takes as one cycle because the top's SDC lacks the
partition's two-cycle exception on SRAM data; the partition's own timing reads that path with a
cycle to spare.

Sign-off's clock check
----------------------

``signoff run signoff/LEVEL.toml --only clocks -j 4`` passed on both layouts:

::

    vfe_top     PASS  clocks  16 of 16 items passed, 233 s
                clock_latency_ns=2.913 clock_skew_ns=0.456 port_skew_ns=0.324 clock_slew_ps=57.4
    vfe_branch  PASS  clocks  10 of 10 items passed, 155 s
                clock_latency_ns=1.496 clock_skew_ns=0.123 port_skew_ns=0.054 clock_slew_ps=54.1

Not checked
-----------

The top's window was not narrowed: the tree's bound of 0.15 ns was left as it was, and no trial of a
tighter bound or of balancing the partitions to the middle of the top's window was run.
