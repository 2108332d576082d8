ci-2: CI time on the design of release 1.1
==========================================

``.ci/run`` ran on a fresh clone of commit 1816a2f with an empty ``HOME`` and an empty build folder,
on the 15 cores of the machine, and passed in 2,045 s (34 minutes). Release 1.0's CI took about 46
minutes on a quiet machine and 63.5 minutes (3,810 s) in the CI run of its last landing.

Commit 1816a2f runs the sign-off command's function checks beside the rest (``make -j 2
ci-function ci-layout``), with 6 sign-off jobs next to the flow's 8 threads. Before, the four parts
ran one after the other.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - function checks, top (lock, design, bench 348 s, coverage, mutants)
     - 988 s
   * - function checks, branch (bench 227 s, coverage, mutants)
     - 633 s
   * - project checks, layout flow of both levels through the ECO stage, early sign-off, flow checks,
       equivalence proofs, scan shift
     - about 2,040 s, the whole run
   * - the top's detailed routing alone
     - 407 s

The layout side sets the time. The function checks took 1,621 s, one level after the other, and
ended while the top was still being routed. Of the layout side, the top's flow is the larger part,
with its detailed route the longest single step.

The machine was not quiet: a whole sign-off run of the top at 8 threads (signoff-4) and two other
runs of 2 to 4 threads shared it for most of the run.

A second run on a fresh clone of commit 52b4380, whose CI-relevant files differ from 1816a2f only
in the drop case of mutants-3, had the machine to itself and passed in 1,631 s (27 minutes). The
top's function checks took about 760 s of mutants there and the branch's 641 s, and the layout side
again ended last, a little after the function checks. On a quiet machine CI therefore meets the aim
of 30 minutes, with the top's layout flow setting the time.
