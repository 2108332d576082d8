ci-9: CI of the new layouts
===========================

``.ci/run`` on fresh clones, with an empty home folder as CI runs it.

On f1ce6f7, the integration with the gap margins and the re-centring of tb-gap-1, the flow of
flow26-1 and the top's strips at 38%, it passed in 1,089 s (18 minutes) beside no other run. On
a2aa44c, where the ECO stage's judgement is ``scripts/check_eco_timing.py`` in place of an awk copy
of the flow check's open-item matching, it passed in 1,438 s (24 minutes), with the same figures and
the four new ECO cases of the flow check ending as stated. On
3e5ca2e, which adds the rounded alignment of tb-gap-2 and the timebase bench's write-lag runs, it
passed in 1,430 s (24 minutes) beside the whole sign-off runs of both levels at eight jobs. On
38993f0, which adds the records and documents of those layouts, it passed in 1,331 s (22 minutes)
beside no other run.

Both builds reproduced the layouts that were signed off: the ECO stage's final summary read the
same slack as the layouts of layout26-1 and layout26-2 (branch +0.3545 ns, top +0.0567 ns on
f1ce6f7 and +0.3798 ns on 3e5ca2e), and judged all four corner and mode pairs::

  ECO final timing of vfe_branch: PASS
  ECO final timing of vfe_top: PASS

The unit benches' breaks (74 on 3e5ca2e) run three at a time beside the layout flow, and the timebase
bench's vectors, about 400 MB, are generated cold in each run. The layout flow ended last in both
runs, so it sets the time. Later commits change documents and records only.
