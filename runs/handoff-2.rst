handoff-2: the hand-off views from the final build
==================================================

``make handoff`` on the final build of both levels, made from the layout inputs of commit 0bd9a08
(the ECO results of ``vfe_branch`` and ``vfe_top``, with the branch's views beside them). Its ECO
stages read the figures of size-2 and size-5. The target wrote every view and ran its checks in about
10 minutes on two cores, and ended with a pass:

::

  handoff_abstract: 3804.96 x 1811.04 um, 1079 reserved Metal5 tracks open, 1078 Metal5 obstructions, band 0.62 um
  check_abstract: 1079 reserved tracks: 1079 free in the layout and 1079 open in the abstract over the whole outline
  check_abstract: 3234 other tracks: 103 free in the layout and 0 open in the abstract over the whole outline
  check_abstract: PASS
  RULE clock_layers 0
  RULE padding 0
  RULE m5_reserve 0
  check_rules: PASS
  handoff_tables: 284 ports (84 west, 88 north, 78 east, 32 south, 2 face), 40 scan chains of 28109 flops
  handoff: PASS, the checks of the views read zero

The rules check reads zero on every rule at both levels. ``core_clk`` is now a Metal5 pin on the east
edge, 0.84 um above a reserved track, so the ``clock_layers`` count of 3 that stopped handoff-1 is
gone. The small views were committed under ``handoff/`` from this run, and they are byte for byte the
files in ``build/handoff``.

A model figure over the tolerance is listed and not fatal in the target, so its pass line stands for
the rules and abstract checks. The model check itself reports each functional corner as failed, with
every figure over the tolerance listed in ``model_check.txt``:

::

  handoff_model_check: slow: FAIL, 17 figures differ
  handoff_model_check: slow shift: PASS
  handoff_model_check: typ: FAIL, 17 figures differ
  MISS typ dc0_q[3] input_setup (core_clk): block 0.0129 ns, model 0.0124 ns, differs by -0.0005 ns, over 0.0005, optimistic
  handoff_model_check: fast: FAIL, 15 figures differ

As in handoff-1, most of them are the ``cfg_data`` hold requirements, which the model makes 1.6 to
8.2 ps larger, and the removal check of both raw resets, which the model leaves out. Beyond those,
there is one setup figure at the slow corner (``dc0_i[6]``, 1.2 ps larger in the model) and one at the
typical corner. That typical one, ``dc0_q[3]``, is the only difference on the unsafe side, 0.5 ps
smaller in the model, at the floor of the tolerance.

Against handoff-1
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - handoff-1, route-top-6
     - handoff-2, final build
   * - outline (um)
     - 3,805.92 x 1,811.04
     - 3,804.96 x 1,811.04
   * - rules check, top: ``clock_layers``, ``padding``, ``m5_reserve``
     - 3, 0, 0
     - 0, 0, 0
   * - abstract check: reserved tracks free and open
     - 1,079 of 1,079
     - 1,079 of 1,079
   * - ports by side (west, north, east, south); scan chains, flops
     - 84, 88, 78, 32; 40, 28,109
     - 84, 88, 78, 32; 40, 28,109
   * - ``core_clk`` insertion to the port registers, slow / typ / fast (ns)
     - 3.177 / 2.097 / 1.479
     - 2.961 / 1.942 / 1.368
   * - ``ctrl_clk`` insertion to the port registers, slow / typ / fast (ns)
     - 0.544 / 0.379 / 0.283
     - 0.318 / 0.219 / 0.164
   * - model figures over the tolerance, slow / typ / fast (of 556)
     - 18 / 17 / 16
     - 17 / 17 / 15
   * - model figures on the unsafe side
     - 0
     - 1 (``dc0_q[3]``, typical, 0.5 ps)
   * - scan figures in the shift mode within the tolerance (of 160 a corner)
     - all
     - all
   * - GDS; SPEF each; netlist
     - 103.2 MB; 82 MB; 5.5 MB
     - 100.0 MB; 77 MB; 5.3 MB
   * - views committed
     - no
     - yes

The integration notes now give the figures of this run.

Not run
-------

``signoff run signoff/vfe_top.toml --only rebuilt``, which holds the committed views to freshly built
ones, was not run on this build. The views were not read by a chip-level flow, and the GDS was not
streamed into one. The netlist and SPEF were only read by the model check.
