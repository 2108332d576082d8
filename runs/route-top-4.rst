route-top-4: wires timed as extracted, and the first ECO of the top
===================================================================

Cause of route-top-3's setup miss
---------------------------------

Sign-off read -2.033 ns on route-top-3 where the flow's last estimate had read +0.26 ns. The worst
path runs from the register bus in the north strip (``u_regbus.rb_wdata[0]``) to the top's
registers in the east strip, through an ``sg13g2_inv_8`` that drives 1,032 fF of wire down to the
south strip, where the next inverter sees a 1.57 ns slew and takes 5.0 ns:

::

     1 1032.4069    0.2174    0.3238    4.0784 v rebuffer8413/Y (sg13g2_inv_8)
     2  131.5201    1.5704    5.0216    9.0999 ^ rebuffer8414/Y (sg13g2_inv_2)
                                       -2.0333   slack (VIOLATED)

The top routes signals on Metal1 as well (``runs/route-top-1.rst``), and the kit's flow settings
give Metal1 no capacitance (1e-10 pF/um) and every via 2 ohm. A least-squares fit of 13,139 routed
nets of route-top-3 against the typical SPEF of sign-off (``scripts/fit_layer_rc.py``) gives:

.. list-table::
   :header-rows: 1

   * - layer
     - kit flow setting, C (fF/um) and R (ohm/um)
     - fit to the extraction, C and R
   * - Metal1
     - 0.000, 8.55
     - 0.150, 0.69
   * - Metal2
     - 0.169, 2.54
     - 0.198, 0.44
   * - Metal3
     - 0.183, 1.54
     - 0.203, 0.44
   * - Metal4
     - 0.166, 0.63
     - 0.164, 0.44
   * - Metal5
     - 0.086, 0.68
     - 0.145, 0.44
   * - via cut
     - 2 ohm
     - 20 ohm

Sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The top's
repairs after placement, after the tree and at global route now use these figures
(``flow/scripts/top_layer_rc.tcl``), and the ECO stage extracts as sign-off does.

The shift mode's hold misses of route-top-3 (-1.511 ns, 39 endpoints) were all paths from the
control domain's flops into core-domain D inputs, with the core tree about 2.5 ns later than the
control tree. No chain mixes the domains and a flop ignores its D input while ``scan_en`` is high,
so the shift SDC now carries the functional mode's hold exception between the two clocks.

Run
---

The branch's views were written again from route-branch-6, the top was synthesized again and taken
to GDS (``make eco-top``). With the fitted wires, global routing saw the strip nets before repair
(worst -1.195 ns on 385 endpoints) and repaired them to the flow's own scan_en path (-0.028 ns,
timed with ``scan_en`` as a core input). The ECO stage then read:

::

  == before the ECO
  worst slack max 0.041
  worst slack min 0.087
  rebuffer10935/A                         2.51    2.95   -0.44 (VIOLATED)
  ... 7 slew violations
  [INFO RSZ-0032] Inserted 187 hold buffers.
  ECO: 209 cells added, 425 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  == after the ECO
  worst slack max 0.077
  worst slack min 0.136
  rebuffer10935/A                         2.51    2.96   -0.45 (VIOLATED)
  _32630_/B1                              2.51    2.59   -0.08 (VIOLATED)

``signoff run signoff/vfe_top.toml --only slack,electrical,clocks``:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-top-3
     - route-top-4
   * - setup slack, func, slow (ns)
     - -2.033 (6 endpoints)
     - +0.112
   * - hold slack, func, fast (ns)
     - met
     - +0.140
   * - hold slack, shift, slow / fast (ns)
     - -1.511 (39 endpoints)
     - +0.083 / +0.140
   * - removal, shift, fast (ns)
     - met
     - -0.005 (``core_rst_n`` to ``u_core_reset_sync.meta``, 2 endpoints)
   * - slew over the limit (pins, slow corner)
     - 20
     - 3 (worst ``rebuffer10935/A``, 2.963 ns against 2.507)
   * - capacitance over the limit
     - 2
     - 0
   * - clocks check (latency 3.02 ns at slow, skew 0.375 ns at the top's registers)
     - not run
     - pass

The two slew misses are nets between the north and south strips. ``net10357`` runs from
``rebuffer10934`` at (1787, 1731) um to ``rebuffer10935`` at (1661, 68) um over 5.2 mm of wire with
92 vias, 1.9 mm of it on Metal5, through the column channel between the partitions, which has no
rows, so no buffer can stand on it. The plan gives the channels to the grid alone, so route-top-5
blocks Metal1 to Metal4 over every channel, and such nets go through the east strip. The removal
miss is a shift-mode path that the ECO's functional pass does not time, so the ECO now makes a
second pass with the shift SDC, for hold and removal alone.
