handoff-3: the model check fails the target, and two of its misfits mended
==========================================================================

``make handoff`` on the layouts of release 1.0 as rebuilt (the ECO results of ``vfe_branch`` and
``vfe_top`` and the partition's views), the same inputs as handoff-2. Each run took about 10 minutes
on two cores and wrote views byte for byte equal to the committed ones, apart from those named below.

Until now a model figure over the tolerance was listed in ``model_check.txt`` and the target still
ended with its pass line. At commit 793e9bc the run read:

::

  handoff_model_check: slow: FAIL, 17 figures differ
  handoff_model_check: typ: FAIL, 17 figures differ
  handoff_model_check: fast: FAIL, 15 figures differ
  handoff: PASS, the checks of the views read zero

From commit f446b3e a misfit puts ``model_check`` into the target's failed list. The same views then
end as follows, and make exits non-zero (run A):

::

  handoff_model_check: fast: FAIL, 15 figures differ
  handoff_model_check: fast shift: PASS
  check_abstract: PASS
  check_rules: PASS
  check_rules: PASS
  handoff: FAILED: model_check (reports in build/handoff)

The misfits were of three kinds, and we read the block's report (OpenSTA on the netlist and SPEF, as
the check times it) beside the report of the session that writes the model, on the same SPEF and SDC.

The cfg_data hold requirement
-----------------------------

Each ``cfg_data`` bit passes an input buffer on a long net, then an ``sg13g2_a22oi_1`` write mux and
an inverter into ``u_cfg.wdata``. The mux's A1 and B2 inputs carry the write enable, buffered and
inverted from one net. The writer's timer takes two such inputs as switching together and gives the
mux an early output slew below that of any of its arcs. ``cfg_data[2]`` at the slow corner, block
first and writer second (the writer's times count from its reference register's clock, 0.303 ns
later, and its required time holds the SDC's 0.05 ns of hold uncertainty, which the model leaves out):

::

     1    0.0033    0.0959    0.1891    0.5095 ^ _32451_/Y (sg13g2_a22oi_1)
     1    0.0047    0.0461    0.0683    0.5780 v _32452_/Y (sg13g2_inv_1)
                              -0.2327    0.0994   library hold time

     1    0.0033    0.0778    0.1891    0.8122 ^ _32451_/Y (sg13g2_a22oi_1)
     1    0.0047    0.0427    0.0615    0.8738 v _32452_/Y (sg13g2_inv_1)
                              -0.2316    0.1507   library hold time

The writer's path is 6.8 ps faster and its hold time 1.1 ps larger, so the model asked 8.2 ps more
hold than the block (-0.4707 against -0.4789 ns). The model is now written with each input of a gate
timed on its own, as OpenSTA times it (commit 7508da5, in the tool bindings). Every ``cfg_data`` hold
figure then agrees within 0.4 ps at each corner.

The raw resets
--------------

The check times the block without exceptions, and finds the removal check at the reset synchronizers
(``u_core_reset_sync.held``, 2.396 ns at the slow corner). The model had no hold arc for either raw
reset, because the SDC that it is written from sets ``set_false_path -hold`` from them, and the writer
keeps exceptions that have only ``-from``. The models are now written without that one line (commit
40956e9), and the hand-off SDC keeps it for the chip. Both removal figures agree within 0.3 ps, and the
models hold two more hold arcs, 558 figures a corner in place of 556.

The dc0 setup requirement
-------------------------

``dc0_i[6]`` at the slow corner and ``dc0_q[3]`` at the typical corner reach their registers through
two inverters (``rebuffer7775`` and ``rebuffer7774`` for ``dc0_i[6]``) on 0.26 and 0.54 pF, about 1 ns of
wire. Block first, writer second (from 6.2551 ns, its input delay and reference):

::

     1    0.2637    0.4159    0.2664    0.3815 ^ rebuffer7775/Y (sg13g2_inv_4)
                    2.0410    1.0412    2.0209 v dc_i_port[0][6]$_DFF_P_/D (sg13g2_sdfrbpq_1)

     1    0.2637    0.4170    0.2667    6.6369 ^ rebuffer7775/Y (sg13g2_inv_4)
                    2.0412    1.0407    8.2774 v dc_i_port[0][6]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The two timers read these loaded nets 1.4 ps apart (0.4 ps for ``dc0_q[3]`` on 0.19 and 0.46 pF, the
other way). Both figures lie near zero (-0.058 and 0.013 ns), so the 0.5 ps floor of the tolerance is
what they exceed. We found no setting of the writer that brings its reading of these nets to
OpenSTA's. A trial model written by OpenSTA's own writer from the block's netlist, SPEF and SDC misfit
334 figures at the slow corner, by up to 0.28 ns, so the writer stays. These two figures are open
(``handoff_model`` in the pending list), and the target fails on them (run B, commit 40956e9):

::

  MISS slow dc0_i[6] input_setup (core_clk): block -0.0578 ns, model -0.0566 ns, differs by +0.0012 ns, over 0.0006, pessimistic
  MISS typ dc0_q[3] input_setup (core_clk): block 0.0129 ns, model 0.0124 ns, differs by -0.0005 ns, over 0.0005, optimistic
  handoff_model_check: fast: PASS
  check_abstract: PASS
  check_rules: PASS
  check_rules: PASS
  handoff: FAILED: model_check (reports in build/handoff)

The ``scan_out`` figures were never over the tolerance. They hold the largest output differences
(8.1 ps of 5.307 ns at the slow corner, 0.15%), and every scan figure of the shift mode agrees.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figures over the tolerance, slow / typ / fast
     - run A, commit f446b3e
     - run B, commit 40956e9
   * - ``cfg_data`` hold (model minus block)
     - 14 / 14 / 13 (+1.6 to +8.2 ps)
     - 0 / 0 / 0 (-0.3 to +0.4 ps)
   * - raw reset removal
     - 2 / 2 / 2 (no arc in the model)
     - 0 / 0 / 0 (within 0.3 ps)
   * - ``dc0`` setup
     - 1 / 1 / 0
     - 1 / 1 / 0
   * - total, of 556 and then 558 a corner
     - 17 / 17 / 15
     - 1 / 1 / 0
   * - on the unsafe side
     - 1 (``dc0_q[3]``, typical)
     - 1 (``dc0_q[3]``, typical)
   * - last line of ``make handoff``
     - ``handoff: FAILED: model_check``
     - ``handoff: FAILED: model_check``

The three timing models and ``model_check.txt`` were regenerated by run B and committed. The other
views did not change.

Not run
-------

The target was not seen to pass, since two figures remain. The comparison of the block's figures
with themselves reads PASS with exit code 0, and a PASS leaves the failed list alone.
``signoff run signoff/vfe_top.toml --only rebuilt`` was not run; the committed views were compared
with the build by ``cmp``. No chip-level flow read the new models.
