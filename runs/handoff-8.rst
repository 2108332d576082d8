handoff-8: the hand-off views of layout26-2, with one model figure over the tolerance
=====================================================================================

``make handoff`` on the final databases of the ECO stage at both levels. The partition's is that of
run layout26-1, unchanged, and the top's that of run layout26-2, laid out again after the time base's
change of run tb-gap-2. The target builds no stage. The small views committed under ``handoff/`` are byte for
byte those of this run. The top is 4.32 um wider than in handoff-7 (3,912.00 x 1,769.04 um, so
6,920,484 um2), which moves the east pins with the edge. The pin sides and counts, the reserved
tracks and the position of ``core_clk`` on its track stay as they were.

The target failed on the model check. At the typical corner the model's setup of ``dc1_q[6]`` is
0.9 ps below the block's, on the optimistic side and over the 0.5 ps that a figure this small is
allowed. The same port agrees at the slow corner, though 1.5 ps on the same side, inside 1% of its
0.166 ns, and at the fast corner within 0.1 ps. The cause has not been traced, and the views are
committed as the run wrote them. The integration notes state the miss and list it as open.

The run ended as follows:

::

  WORST slow input_setup scan_en core_clk block 8.7567 model 8.7591 (largest difference +0.0061 ns at sts_ready)
  WORST slow output_max scan_out[27] core_clk block 4.5141 model 4.5195 (largest difference +0.0054 ns at scan_out[27])
  handoff_model_check: typ: 558 port figures compared, tolerance 1% or 0.5 ps
  MISS typ dc1_q[6] input_setup (core_clk): block -0.0282 ns, model -0.0291 ns, differs by -0.0009 ns, over 0.0005, optimistic
  handoff_model_check: typ: FAIL, 1 figures differ
  check_abstract: 1054 reserved tracks: 1054 free in the layout and 1054 open in the abstract over the whole outline
  check_abstract: 3159 other tracks: 117 free in the layout and 0 open in the abstract over the whole outline
  handoff_tables: 284 ports (84 west, 88 north, 78 east, 32 south, 2 face), 40 scan chains of 23203 flops
  handoff: FAILED: model_check (reports in build/handoff)

The other five model comparisons passed (slow, fast, and the shift mode at all three corners), the
abstract check passed, and the rules check read zero on every rule at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - handoff-7 (layout26-1)
     - handoff-8 (layout26-2)
   * - outline
     - 3,907.68 x 1,769.04 um
     - 3,912.00 x 1,769.04 um
   * - reserved Metal5 tracks
     - 1,054
     - 1,054
   * - ``core_clk`` pin centre
     - x = 3,907.32 um, y = 882.84 um, above track 525
     - x = 3,911.64 um, y = 882.84 um, above track 525
   * - mean arrival of ``core_clk`` at the port registers, slow / typical / fast
     - 2.997 / 1.970 / 1.381 ns
     - 2.679 / 1.757 / 1.224 ns
   * - mean arrival of ``ctrl_clk`` at the port registers, slow / typical / fast
     - 0.506 / 0.331 / 0.230 ns
     - 0.369 / 0.254 / 0.190 ns
   * - scan flops in all, a top chain on ``core_clk``
     - 23,171, 649 or 644
     - 23,203, 653 or 652
   * - setup of ``scan_en`` in the models, slow corner
     - 9.2535 ns
     - 8.7591 ns
   * - model figures over the tolerance, slow / typical / fast
     - 0 / 0 / 0
     - 0 / 1 / 0
   * - largest model difference
     - 9.1 ps, ``scan_out[8]``, slow
     - 6.1 ps, ``sts_ready`` setup, slow
   * - GDS
     - 91,291,104 bytes
     - 91,299,766 bytes
   * - target
     - PASS
     - FAILED, model check

The flat timing figures that the notes now quote are those of the project's flat-timing check on the
same databases: setup +0.0844 ns at the slow corner, hold +0.0508 ns at the fast corner, and
``core_clk`` at most 3.4190 ns after its port with a skew of 0.6206 ns (0.6132 and 0.0338 ns for
``ctrl_clk``).

Not run: the miss was not traced, the views were not read by a chip-level flow, and power and static
IR drop, which the target does not measure, were not re-measured on the top of layout26-2.
