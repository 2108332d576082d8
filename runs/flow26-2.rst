flow26-2: release 1.3's routed databases read by the mended rules and floorplan checks
=====================================================================================

Release 1.3 (commit ce897a0) was built from its own commit in a worktree of its own with
``make eco1-branch eco1-views-branch eco1-top NUM_CORES=6`` (about 11 minutes), and its release
commit stayed as it was. The rules check and the floorplan check of run flow26-1 then read its final
databases (``build/eco1/*/results/6_final.def``) and its placed ones.

Release 1.3's clock ECO on the top put a delay cell (``sg13g2_dlygate4sd1_1``) and a driver
between ten ``core_clk`` leaves and the equalizer port registers. Five of those leaves held only
port registers, so they drive nothing but a delay cell. The old walk stopped at the delay cell and
took each such leaf for a leaf net, and never reached the nets from the delay cells to their drivers.

Rules
-----

.. list-table::
   :header-rows: 1

   * - level
     - old check (release 1.3's own)
     - mended check
   * - vfe_branch
     - 285 upper clock nets, 962 leaf nets, 0, 0, 0, PASS
     - 285 upper clock nets, 962 leaf nets, 0, 0, 0, PASS
   * - vfe_top
     - 212 upper clock nets, 586 leaf nets, 0, 0, 0, PASS
     - 227 upper clock nets, 591 leaf nets, **48**, 0, 0, FAIL

The mended check passes ten delay cells in the top and reads 48 shapes on Metal1 to Metal3 outside
the pin windows, on 15 nets: the five leaves that hold only port registers
(``clknet_leaf_71``, ``134``, ``135``, ``139`` and ``140`` of ``core_clk``) and the ten nets from a
delay cell to its driver (``eco1_clock15459`` to ``eco1_clock15477``)::

  clock_layers: clknet_leaf_134_core_clk Metal2 wire at (4000.7, 692.06, 4000.9, 696.46)
  clock_layers: eco1_clock15473 Metal1 wire at (4016.805, 600.1, 4017.68, 600.26)
  RULE clock_layers 48
  check_rules: FAIL

The flow's mended walk marks the same 227 nets on that database, against 212 before. The sinks on
the walked nets are flop clock pins, the SRAMs' ``A_CLK`` and the partitions' ``core_clk``, and the
four antenna diodes on the walked nets count as no load. With an antenna diode
added on the branch's ``core_clk`` port net, the old check took that net for a leaf (284 upper, 963
leaf) and the mended one keeps it above the leaf level (285, 962).

Floorplan
---------

Release 1.3's outline was sized on the synthesized netlist at 62.1%. The mended floorplan check
reads its floorplan DEF::

  FAIL utilization: starting utilization 69.3% (goal 62%), core 1108141 um2
  check_floorplan vfe_branch: 1 rules FAIL

Its top reads 82.2% for the top's cells and partitions together, which has no goal. The other
floorplan rules pass at both levels as before.

Not run
-------

Release 1.3's sign-off and its other checks were not run again. Its clock nets were not rerouted,
since the release stays as it shipped.
