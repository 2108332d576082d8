handoff-7: the hand-off views of revision 2.0's layouts
=======================================================

``make handoff`` on the final databases of run layout26-1, the ECO stage results of ``vfe_branch`` and
``vfe_top`` with the partition's views. The target builds no stage. The small views committed under
``handoff/`` are byte for byte those of this run. The layouts are new at both levels, so every view
changes: the block is 3,907.68 x 1,769.04 um where release 1.3's was 4,034.88 x 1,577.52 um, the
partitions carry the fade handling, and the clock trees are new.

One change comes from the constraints rather than the layout. The tree of ``scan_en`` is now built
for the 40 ns scan clock (physical chapter, Timing in the flow and at sign-off), and the shift SDC
holds ``scan_en`` at 1 only when ``FLOW_SCAN_EN_FREE`` is unset, inside a conditional as the functional
SDC already did. The model check takes only the case analysis at the head of a line, so its shift-mode
comparison now covers ``scan_en`` as its functional one did (162 figures a corner, 160 before). The
setup of ``scan_en`` in the models grows from 3.1054 to 9.2536 ns at the slow corner, longer than a
``core_clk`` period. Sign-off and both hand-off SDC files hold ``scan_en`` constant in the functional
mode, so no timed path changes, but the integration notes now tell the chip to hold it low there and
not to time it against ``core_clk``.

The run ended as follows:

::

  handoff_model_check: slow: 558 port figures compared, tolerance 1% or 0.5 ps
  WORST slow output_max scan_out[8] core_clk block 5.1133 model 5.1224 (largest difference +0.0091 ns at scan_out[8])
  handoff_model_check: slow shift: 162 port figures compared, tolerance 1% or 0.5 ps
  check_abstract: 1054 reserved tracks: 1054 free in the layout and 1054 open in the abstract over the whole outline
  check_abstract: 3159 other tracks: 111 free in the layout and 0 open in the abstract over the whole outline
  handoff_tables: 284 ports (84 west, 88 north, 78 east, 32 south, 2 face), 40 scan chains of 23171 flops
  handoff: PASS, the checks of the views read zero

Every model check passed at the three corners in both modes, and the rules check read zero on every
rule at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - handoff-6 (release 1.3)
     - handoff-7 (layout26-1)
   * - outline
     - 4,034.88 x 1,577.52 um
     - 3,907.68 x 1,769.04 um
   * - reserved Metal5 tracks
     - 940
     - 1,054
   * - ``core_clk`` pin centre
     - y = 787.08 um, above track 468
     - y = 882.84 um, above track 525
   * - mean arrival of ``core_clk`` at the port registers, slow / typical / fast
     - 2.665 / 1.751 / 1.231 ns
     - 2.997 / 1.970 / 1.381 ns
   * - mean arrival of ``ctrl_clk`` at the port registers, slow / typical / fast
     - 0.361 / 0.255 / 0.194 ns
     - 0.506 / 0.331 / 0.230 ns
   * - scan flops in all, a partition chain, a top chain on ``core_clk``
     - 22,661, 564 or 576, 637 or 634
     - 23,171, 579 or 578, 649 or 644
   * - setup of ``scan_en`` in the models, slow corner
     - 3.1054 ns
     - 9.2536 ns
   * - largest model difference
     - 8.9 ps, ``scan_out[29]``, slow
     - 9.1 ps, ``scan_out[8]``, slow
   * - GDS
     - not recorded
     - 91,291,104 bytes

Not run: the views were not read by a chip-level flow, and power and static IR drop, which the target
does not measure, were not re-measured on these layouts.
