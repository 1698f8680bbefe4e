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

Final revision (r13f, ECO r13fe)
--------------------------------

Global placement at 0.84 repeated run r12 exactly (reverted to iteration 1,951, overflow 0.192).
The clock tree rebuilt the gated subtrees as in the base, and global routing ended with no overflow
and setup +0.163 ns, hold +0.025 ns by the flow. Detailed routing at 8 threads took 85 minutes with
two antenna rounds and ended with no violation. The flow's final report read +0.458 ns.

The ECO started from the sign-off's extraction at setup +0.169 ns and hold -0.052 ns, added 42
cells and ended at +0.258 and +0.031 ns by its own reckoning. The sign-off disagreed on hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13e (base)
     - r13fe (final)
   * - verdict
     - OPEN, 30 passed; open: goals
     - FAIL, 28 passed; failed: slack; open: goals
   * - setup, slow corner
     - +0.334 ns
     - +0.302 ns
   * - hold, fast corner
     - +0.0085 ns
     - -0.054 ns (2 endpoints)
   * - clock slew, typical corner
     - 116.8 ps
     - 92.7 ps
   * - port skew
     - 0.152 ns
     - 0.187 ns
   * - IR drop
     - 0.15%
     - 0.18%
   * - logic cells (synthesis)
     - 50,280
     - 51,065
   * - cell area
     - 1.2408e6 um2
     - 1.2492e6 um2
   * - power
     - 63.0 mW
     - 63.3 mW
   * - bench_cycles_per_kseed
     - 12,337
     - 12,337 (12,182 with a table written)
   * - dense bins (own check)
     - 46
     - 124

The frozen check against r13e passed (ports, pins and outline), and the pin tables written from
both layouts are identical. The record check had no rows for the final revision yet, so this run
wrote them (``--record``) and compared nothing.

The two hold misses are scan hops into SCD pins: ``u_reg_block/g_counter[6].count[9]`` to
``u_ranking/g_entry[1].count[1]`` (-0.054 ns fast, -0.012 ns typical) and one into
``u_reg_block/g_setting[6].value[2]`` (-0.001 ns fast). The ECO's timing read the first at -0.052 ns
before its hold repair. The repair inserted one hold buffer elsewhere and reported every endpoint
met, with no cell on this hop. A second round (``make final-eco2``, sign-off extraction of r13fe)
found the same endpoint at -0.054 ns and again reported it met after adding nothing, and was stopped.
With a hold margin of 0.12 ns instead it found 1,468 endpoints under the margin, and it was stopped
before it added hundreds of delay cells. Why the repair's view of this hop moves by 0.086 ns without
a change was not found. The ECO now takes a list of pins to put a delay cell in front of
(``ECO_HOLD_PINS``, ``flow/final_hold_pins.txt``).

Release runs
------------

``signoff run ... --release`` on each configuration, on the same layouts:

.. code-block:: text

   SIGNOFF FAIL segfind (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL segfind-final (not signed off): 29 passed; failed: slack, goals; not applicable: rebuilt, levels, faults

At a release nothing may be open, so the pending rows no longer turn a miss into an open item. The
final's record check passed there against the rows that its first run wrote.

Second ECO round of the final revision (r13fe2)
-----------------------------------------------

``make final-eco2`` at ``99e60d8`` ran the ECO again from r13fe against the sign-off's extraction of
r13fe, with a delay cell (sg13g2_dlygate4sd3_1) in front of the two SCD pins named in
``flow/final_hold_pins.txt``. The repair itself again read the first hop as met without change, and
the named delays then went in. Five cells were added (three by the slew and capacitance repair),
ten nets routed again, and detailed routing ended with no violation.

``signoff run signoff/segfind_final.toml -D variant=final_eco2 --only
lock,parasitics,slack,clocks,electrical,frozen,antenna`` passed every check. Its only failure was
the pending hold row, which had nothing left under it and was removed:

.. list-table::
   :header-rows: 1

   * - Figure
     - r13fe
     - r13fe2 (``--only`` run)
   * - setup, slow corner
     - +0.302 ns
     - +0.294 ns
   * - hold, fast corner
     - -0.054 ns
     - +0.024 ns
   * - hold, typical corner
     - -0.012 ns
     - +0.064 ns
   * - clock slew, port skew
     - 92.7 ps, 0.187 ns
     - 92.7 ps, 0.188 ns

A whole sign-off run of r13fe2 (``-D variant=final_eco2``, pending rows of ``ca66c31``) then ended
``SIGNOFF OPEN segfind-final (not signed off): 30 passed; open: goals``, with the record check 17 of
17 (runs/r13fe2_signoff.txt). Own checks were not run on r13fe2. The hand-off views and the
release run were written from r13fe, not r13fe2.
