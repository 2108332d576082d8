fold-1: ECO 1 folded into the RTL of revision 2.0
=================================================

Release 1.3 shipped ECO 1 as patches that make applied to a copy of release 1.1's frozen RTL, model
and unit benches. Revision 2.0 changes the branch and the top again and is implemented from synthesis
at both levels, so the patches now go into ``rtl/``, ``model/``, ``tests/unit/`` and the case
generator as ordinary files, and ECO 1's configurations, designs, patches and stages leave the main
line. Release 1.3 keeps them at its own commit (ce897a0).

We applied ``eco/eco1*.patch`` in name order to the tree at 4c92e98. Before any fade change, the
folded RTL has to be exactly what was released.

The proof
---------

``make fold-proof`` rebuilds release 1.3's sources from its commit (``git archive ce897a0`` with that
commit's patches applied) and compares them with ``rtl/`` at each level. The equivalence tool takes
only a netlist as its candidate, so the proof runs in three steps. Synthesis writes a reference of
each set of sources and synthesizes the folded RTL once, as the flow does, keeping its inner stages
as hints. That netlist is then proved equal to each reference. Equal to both, the two RTL sources
are equal. Each proof runs with ``scan_en`` held at 0 and the scan outputs taken off, as the
equivalence proofs of the layouts do, and the top includes its four partitions.

.. list-table:: make fold-proof at e5226eb
   :header-rows: 1

   * - level
     - source files
     - netlist against release 1.3's RTL
     - netlist against the folded RTL
   * - vfe_branch
     - byte-equal (21 files)
     - equivalent, 8 s
     - equivalent, 8 s
   * - vfe_top
     - byte-equal (32 files)
     - equivalent, 44 s
     - equivalent, 52 s

::

  fold-proof vfe_top, netlist against the golden RTL: EQUIVALENT (exit 0): the Lean checker accepted
  the certificate of mode replace, with registers free (not paired one to one), assuming inputs held
  at constants: scan_en=0; ...
  fold-proof vfe_top: PASS, the RTL in ./rtl equals release ce897a0's patched RTL

Two bad inputs were tried at the branch. With release 1.1's frozen RTL (6d921cb) as the candidate,
the tool found no answer within the 900 s budget, which the target counts as a failure. The gear
shifts only act after 16 segments or 2,048 errors, far beyond a bounded search. With one bit of the
branch's identity register changed (``16'h5643`` for ``16'h5642``), the proof against release 1.3
ended NOT-EQUIVALENT after 51 s and the target failed.

Cases and benches
-----------------

The folded generator writes release 1.3's twelve bench cases byte for byte (all 50 files compared
with release-4's build), and they replace those of release 1.1 in ``tests/cases``. On the folded
tree all eight unit benches pass (``make unit-tests``, the pilot bench now among them), and the top's
``signoff run --only lock,design,bench`` passes with 21.527 MS/s on the workload run.

What changed besides
--------------------

- The final databases are each level's ECO stage again (``build/flow/LEVEL/eco``). The top's clock
  balance of the equalizer output-port registers, which ECO 1 made on the routed top, is not yet part
  of the top's own flow, and no layout has been built at this commit.
- ``make signoff`` now reads ``signoff/vfe_branch.toml`` and ``signoff/vfe_top.toml``, and times the
  hierarchy flat with ``make flat-timing`` on the sign-off command's own extraction.
- ``make unit-tests`` runs the benches from the tree itself, and ``make pilot-steps`` reads
  ``model/``.

Not run here: the branch's bench, coverage and mutants, the field runs, and any layout.
