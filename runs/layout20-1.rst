layout20-1: both levels of the fade RTL through the flow of revision 2.0
=======================================================================

The flow of runs flow20-1 to flow20-3 was built on the folded RTL of release 1.3. This run takes it,
unchanged, to the RTL with the fade handling of both levels (the integration of fade-3 to fade-5 and
fade-4, commit e19dda8), from synthesis through the ECO stage, to see whether the new logic, the
renamed partition pin and the new one go through without hand edits, and what the size and timing
become. It is a trial: the RTL was not frozen, and one more change of the correlator was still open
(field-6, ``field_fast.delay_step``).

``make eco-branch views-branch eco-top NUM_CORES=6`` took 11 minutes 37 seconds from an empty build
folder on a machine shared with field runs. The outline came from the netlist at 61.9% starting
utilization, and ``out_present`` and ``peak_settled`` were placed by the pin script's groups.

Results
-------

.. list-table:: Sign-off figures, slow corner unless named
   :header-rows: 1

   * - figure
     - release 1.3 (release-4)
     - layout20-1
   * - branch cells as synthesized / as placed
     - 26,774 / 31,175
     - 27,660 / 31,870
   * - top's own cells as synthesized / as placed
     - 32,813 / 39,712
     - 32,718 / 40,758
   * - chip cells as placed
     - 164,412
     - 168,238
   * - branch die (um2)
     - 1,137,469
     - 1,162,377 (1,647.36 x 705.6 um)
   * - top die (um2)
     - 6,365,104
     - 6,470,143 (4,024.32 x 1,607.76 um)
   * - branch setup / hold slack (ns)
     - +0.215 / +0.050
     - +0.462 / +0.066
   * - top setup / hold slack, flow's reading (ns)
     - +0.382 / +0.094
     - +0.507 / +0.101
   * - branch power on the workload, typical corner
     - 33.8 mW
     - 34.7 mW
   * - branch static IR drop
     - 0.086%
     - 0.105%

The branch's sign-off (``signoff run signoff/vfe_branch.toml -j 5``) passed every check but
``record``, whose figures moved by more than 2% with the new logic (die and cell area, power, synthesized
cells, timed endpoints, wire length)::

  PASS  drc          3 of 3 items passed, 1118 s
  PASS  mutants      2 of 2 items passed, 1582 s
  FAIL  record       9 of 16 items passed, 0 s
  SIGNOFF FAIL vfe_branch (not signed off): 29 passed; failed: record

The top's sign-off passed 24 checks, slack, clocks, LVS, DRC and power among them, and then stopped
when the disk filled during its gate-level step. Its gate-level, IR, mutant and goal checks were not
judged in this run; the mutant check of the top passed on the same RTL in run mutants-6.

What was not run: the hand-off views, flat timing, the scan shift and the field runs on these
layouts. The record figures are renewed at the release.

Pictures of the final layouts, drawn by ``make picture-final`` from this run's databases:

.. image:: layout20-1_vfe_top.png
   :alt: vfe_top of layout20-1, four partitions in two rows and the east strip

.. image:: layout20-1_vfe_branch.png
   :alt: vfe_branch of layout20-1
