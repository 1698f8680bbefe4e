Run r13: both revisions from a clean checkout
=============================================

A fresh clone of ``700bdcd`` (``make signoff`` then built both revisions) had its ``build`` linked
to an empty folder, and ``make -j2 signoff NUM_CORES=8`` ran at 00:14. It did not run through as
one command, and what ran is listed here in order:

#. ``make -j2 signoff`` at ``700bdcd``: the base from synthesis to GDS, and the final revision
   through global placement. The final's global placement reached the iteration limit of 5,917
   with overflow 0.39 and ten times the wire length (run r12), and its chain was stopped at the
   resizing step. The base chain ran on to GDS and the command then stopped on the stopped chain.
#. ``git pull`` to ``6f511aa`` (the final's placement density, the only change to the flow),
   ``make clean_place`` for flow variant ``final``, and ``make final-finish``: the final revision
   from global placement to GDS.
#. ``git pull`` to ``2168547`` (bench run ranking_drops, pending rows, records) and ``make
   signoff-base``: the base's extraction, ECO, whole ``signoff`` run and own checks.
#. ``make final-eco``, the final revision's sign-off with ``--record``, ``make final-checks``,
   the two ``--release`` runs and ``make handoff`` and ``make final-handoff``.

The base's flow inputs are the same in every commit above, so the base layout is the one
``700bdcd`` builds. The final's inputs changed only by the placement density.

Base revision (r13, ECO r13e)
-----------------------------

The base repeated r09 exactly through the clock tree (same slack, same 66,860 cells) at 8 threads,
where r09 ran its clock tree and routing at 10. Global routing differed by 13 cells (setup +0.111
ns against +0.115). Detailed routing at 8 threads took about 70 minutes with one antenna round and
ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09e (``449add1``)
     - r13e (``2168547``)
   * - verdict
     - FAIL, 27 passed (stale pending rows)
     - OPEN, 30 passed; open: goals
   * - ECO start, sign-off extraction
     - setup +0.201, hold -0.067 ns
     - setup +0.230, hold -0.048 ns
   * - ECO cells added
     - 53
     - 46
   * - setup, slow corner
     - +0.258 ns
     - +0.334 ns
   * - hold, fast corner
     - +0.008 ns
     - +0.0085 ns
   * - clock slew, typical corner
     - 124.7 ps
     - 116.8 ps
   * - port skew
     - 0.154 ns
     - 0.152 ns
   * - IR drop
     - 0.15%
     - 0.15%
   * - cell area
     - 1.2408e6 um2
     - 1.2408e6 um2
   * - power
     - 63.0 mW
     - 63.0 mW
   * - dense bins (own check)
     - 48
     - 46

The record check passed against r09e's figures (16 of 16). The goal bench_cycles_per_kseed stays
open at 12,337 against 12,000. Our own checks pass (scan shift, four-state reset, TopMetal2, clock
skew at both corners) except utilization, with 46 bins above 90%. The excerpt is in
runs/r13e_signoff.txt.
