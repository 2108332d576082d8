gap-top-1: the flow's timing of the top against sign-off's
==========================================================

The flow's own reading of the top's worst paths and sign-off's reading of the same layout do not
agree. On route-top-6 the path record of the flow (records-1) read +0.245 / +0.080 ns of setup and
hold where sign-off read +0.326 / +0.146 ns (signoff-top-1). On release 1.0 the path record
(records-2) reads +0.286 / +0.061 ns and sign-off +0.251 / +0.066 ns, and the ECO stage itself
reported -0.230 / +0.106 ns.

Run
---

The release 1.0 layouts were built again from an empty build folder (``make eco-branch views-branch
NUM_CORES=6``, then ``make eco-top NUM_CORES=6``). Both final DEF files are identical to those of
route-8 below the header. ``signoff run signoff/vfe_top.toml --only slack -j 4`` passed the slack
check on it with +0.251 ns of setup (slow corner, ``u_branch3/rb_ack`` to
``u_regbus.reply_data[1]``) and +0.066 ns of hold (fast corner, ``dc3_i[0]`` to
``dc_i_port[3][0]``). It did not ask for the branch's report.

The two worst paths were then timed in sessions that differ from sign-off's in one thing at a time
(``flow/scripts/gap_timing.tcl``, in the place-and-route tool on the ECO's database, or in OpenROAD
on its DEF). The path record's own script (``flow/scripts/record_paths.tcl``) was run once more on
the same database for the flow's side.

.. list-table::
   :header-rows: 1

   * - session
     - setup, slow (ns)
     - hold, fast (ns)
   * - ECO: both corners in one session, ``scan_en`` free, SDC read before the extraction
     - -0.230 (``scan_en`` to ``u_branch2``)
     - +0.106
   * - the same with ``scan_en`` held at 0
     - +0.286
     - +0.106
   * - one corner a session, SDC read before the extraction
     - +0.286
     - +0.071
   * - one corner a session, extraction read first (the path record)
     - +0.286
     - +0.061
   * - as the path record, on sign-off's SPEF
     - +0.247
     - +0.066
   * - OpenROAD, one corner, sign-off's SPEF read first (as sign-off)
     - +0.251
     - +0.066

Causes
------

The setup gap is the extraction. The flow extracts with the place-and-route tool's own extractor
(``flow/scripts/extract_corners.tcl``, in the ECO stage and in ``make records``), and sign-off with
OpenROAD's. Both use the kit's rules file and 20 ohm a cut, yet on the same layout the flow's SPEF
holds 2.4% more capacitance in all and 7% more on the clock nets (median 9%, from 5% to 15% for
the middle 80% of them). OpenROAD's extractor run on the ECO's DEF with the flow's settings
matches sign-off's SPEF net for net. On the worst setup path the data arrives within 1 ps in both,
but the capture clock crosses 20 tree stages, each 1 to 3 ps slower on the flow's parasitics:

::

   flow's SPEF     10.7347 ^ u_regbus.reply_data[1]$_DFF_P_/CLK    slack 0.2898
   sign-off's SPEF 10.6940 ^ u_regbus.reply_data[1]$_DFF_P_/CLK    slack 0.2508

So the flow reads a path optimistic where its capture clock is the longer one, and pessimistic where
the launch clock and the data path are, which is why the gap can take either sign. On the layout of
repair-top-1 it takes the other one: the path record reads +0.354 ns and sign-off +0.423 ns, and the
record's own session on sign-off's SPEF reads +0.422 ns. The worst path there
(``u_rx0_tb.snap_wr_b[1]`` to ``u_rx0_tb.aligned[12]``) arrives 107 ps later on the flow's
parasitics, which hold 2.1% more capacitance than sign-off's on that layout. The timers agree within
4 ps on the same SPEF. Sign-off also gives the contacts 22 ohm, which the flow leaves at the kit's
value, which was not timed on its own.

The hold gap is in how the port budgets find their reference register. Every port delay counts
from the register whose clock arrival is nearest the mean (``at_mean_arrival``). The ECO reads its
SDC before the extraction and with both corners loaded, so it picks one register for both corners
from a tree without wires. Sign-off picks one for each corner on the extracted tree. On the
down-converter inputs this gives the ECO 35 ps of hold that sign-off does not see at the fast
corner, and 10 ps more come from reading the SDC before the extraction. The ECO's hold margin of
0.1 ns is therefore kept against a reference that sign-off does not use: it read +0.106 ns where
sign-off reads +0.066 ns.

The rest agrees on these paths. Both sides read the same SDC, with 5% derates early and late,
0.233 ns of setup and 0.05 ns of hold uncertainty, and both time the partitions by their Liberty
views rather than flat; the pessimism removed on the common clock path is 28.2 ps against 28.0 ps.

The ECO's setup figure is the flow's own ``scan_en`` path (run size-5). The path record
and sign-off hold ``scan_en`` at 0 and do not time it.

What was not checked
--------------------

Route-top-6 was not traced. Its path record (records-1) was made on rebuilt databases of
route-top-6, while sign-off timed the layout of that run's own build, and the record does not say
whether the two were the same layout. It cannot be rebuilt at this commit, so its 81 ps of setup and
66 ps of hold, both in sign-off's favour, were not traced on it. The extraction gives 68 ps of the
same sign on the layout of repair-top-1. The flow still extracts with its own extractor. Flat timing
through the hierarchy (``make flat-timing``) was not run again on the rebuilt layout. Running the
ECO's and the record's extraction in OpenROAD, on a DEF written from the database, and picking the
port references per corner after the extraction would close both gaps on this layout; neither is
done yet.
