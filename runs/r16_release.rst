Run r16: both revisions from a clean checkout in one command (release 1.0)
===========================================================================

A fresh clone of ``4fd57a7`` had its ``build`` linked to an empty folder, and ``make -j2 signoff
NUM_CORES=8`` ran from 06:31 to 12:23 on 2026-12-26 without a stop or a manual step. It built both
revisions from the sources to GDS side by side, ran the base's ECO (variant eco) and the final
revision's two ECO rounds (variants final_eco and final_eco2), the whole ``signoff run`` of each
configuration, our own checks of each, and then ``signoff run --release`` of each. ``make handoff``
and ``make final-handoff`` then ran in the same clone on the layouts that the run signed off. The
commits after ``4fd57a7`` up to the release change only documents, records and the wording of the
pending rows' reasons; no flow, RTL, bench, constraint or configuration input.

The command's last lines (``build/signoff-status``):

.. code-block:: text

   base: pass
   base-checks: FAIL
   final: pass
   final-checks: FAIL
   release-base: FAIL
   release-final: FAIL
   make: *** [Makefile:224: signoff] Error 1

A step that ends SIGNOFF OPEN counts as passed there (exit 0); only SIGNOFF PASS is signed off.
Both own-check steps failed on utilization alone, and both release runs on the throughput goal
alone.

Base revision (r16, ECO r16e)
-----------------------------

Global placement repeated r13 exactly (reverted to iteration 887 at overflow 0.191; the same
``3_5_place_dp.odb``). The clock tree did not: the databases after the clock tree differ from r13's,
and the cause is in our post-clock-tree script (section Repeatability below). Detailed routing took
76 minutes with one antenna round and ended with no violation.

The ECO started from the sign-off's extraction at setup +0.185 ns and hold -0.047 ns (r13e: +0.230
and -0.048), added 51 cells, resized 7 and routed 126 nets again.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r13e
     - r16e
   * - verdict
     - OPEN, 30 passed; open: goals
     - OPEN, 30 passed; open: goals
   * - setup, slow corner
     - +0.334 ns
     - +0.235 ns
   * - hold, fast corner
     - +0.0085 ns
     - +0.0107 ns
   * - clock slew, typical corner
     - 116.8 ps
     - 116.2 ps
   * - port skew
     - 0.152 ns
     - 0.160 ns
   * - IR drop
     - 0.15%
     - 0.15%
   * - cell area
     - 1.2408e6 um2
     - 1.2406e6 um2
   * - power
     - 63.0 mW
     - 63.0 mW
   * - bench_cycles_per_kseed
     - 12,337
     - 12,337
   * - dense bins (own check)
     - 46
     - 48

The record check passed against r09e's rows (16 of 16). Own checks: scan shift, four-state reset,
TopMetal2 and clock skew (428 port registers within 300 ps at both corners, taps within 92 ps slow
and 53 ps fast) pass; utilization fails with 48 bins above 90%. The excerpt is in
runs/r16e_signoff.txt.

Final revision (r16f, ECO r16fe and r16fe2)
-------------------------------------------

Global placement at 0.84 repeated r13 (reverted to iteration 1,951 at overflow 0.192). As in the
base, the clock tree differs from r13's. Global routing ended with no overflow and setup +0.11 ns by
the flow (r13: +0.163), and detailed routing took 101 minutes with two antenna rounds and ended with
no violation. The flow's final report read +0.50 ns.

The first ECO round (final_eco) started from the sign-off's extraction at setup +0.145 ns and hold
-0.061 ns, added 48 cells, resized 4, routed 107 nets again and ended at +0.324 and +0.030 ns by its
own reckoning (the sign-off's parasitics for unchanged nets, estimates for the rest). The sign-off's
extraction of that layout, which starts the second round, again read hold at -0.061 ns. The second
round (final_eco2) found 7 endpoints under its hold margin, inserted 3 hold buffers and one buffer
for slew and capacitance, and put the two named delay cells of ``flow/final_hold_pins.txt`` in
(six cells, 12 nets routed again). Whether the two named cells were still needed on this layout was
not checked.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r13fe2
     - r16fe2
   * - verdict
     - OPEN, 30 passed; open: goals
     - OPEN, 30 passed; open: goals
   * - setup, slow corner
     - +0.294 ns
     - +0.315 ns (lane 1's state to its request register)
   * - hold, fast corner
     - +0.024 ns
     - +0.0021 ns (a scan hop into ``u_ranking/entry_list[2670]`` SCD)
   * - clock slew, typical corner
     - 92.7 ps
     - 91.6 ps
   * - port skew
     - 0.188 ns
     - 0.190 ns
   * - IR drop
     - 0.18%
     - 0.18%
   * - cell area
     - 1.2492e6 um2
     - 1.2495e6 um2
   * - power
     - 63.3 mW
     - 63.4 mW
   * - bench_cycles_per_kseed (zero table; with a table written)
     - 12,337; 12,182
     - 12,337; 12,182
   * - dense bins (own check)
     - 124 (r13fe)
     - 124

The frozen check against r16e passed (ports, pin shapes, outline), and so did the record check
against the rows that r13fe wrote (17 of 17). The pin tables written from r16e and r16fe2 (``make
pin-tables``) are identical apart from their source line, and equal to those in doc/integration.rst.
Own checks of r16fe2: scan shift, four-state reset, TopMetal2 and clock skew (428 port registers
within 300 ps at both corners, taps within 63 ps slow and 45 ps fast) pass; utilization fails with
124 bins above 90%. The excerpt is in runs/r16fe2_signoff.txt.

Release runs
------------

``signoff run ... --release`` on each configuration, on the same layouts:

.. code-block:: text

   SIGNOFF FAIL segfind (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL segfind-final (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

At a release nothing may be open, so the pending rows no longer turn the throughput miss into an
open item; it is the only failure of either run.

A release counts only the design's own bench. The base's mutants stay at 30 of 30 and 20 of 20
there. The final revision's fall to 28 of 30 and 16 of 20, above the bars of 85% and 70%. Its main
bench holds the five velocity runs and seven base runs, and its other base runs are in
``[[extra_bench]]``, which the whole run counts (30 of 30 and 20 of 20 on the same layout) and a
release does not. The six survivors:

* ``reg_block.sv:145``, bit 12 of ``g_counter[2].total`` inverted;
* ``ranking.sv:41``, ``~c.slope[13]`` stuck at 0 in ``beats``;
* ``ranking.sv:253``, ``entry_valid[11]`` inverted in ``first_free``;
* ``hit_bank.sv:58``, ``|lane_grant`` stuck at 0 for bank 0's ``last_lane``;
* ``fit_lane.sv:91``, ``empty = 1'b0`` inverted in lane 1;
* ``reg_block.sv:144``, the clear condition of ``g_counter[9]`` stuck at 0.

r13's release run of the final revision had the same six survivors, and they were not listed then.
No test in the final's main bench catches them yet. Which extra run catches each was not checked.

Hand-off
--------

``make handoff`` (from r16e) and ``make final-handoff`` (from r16fe2) ran in the same clone after the
sign-off runs of the layouts they read, at 4 threads, and both ended with exit 0. Each wrote GDS,
netlist, SPEF, abstract LEF (422 signal pins and the two supplies), Liberty views for the slow, typical and fast corners,
each written in a session that loads only its own corner, and the resolved SDC of both modes. The
Liberty views differ by corner as they should: for example the base's ``seg_valid[0]`` output delay
at the smallest load is 4.647 ns slow and 2.092 ns fast, with nominal 1.08 V, 125 C and 1.32 V,
-40 C. The two revisions' abstract LEF files are byte for byte the same. The views are build outputs
and are not committed.

Repeatability
-------------

r16 was meant to repeat r13 at the same 8 threads, and it did so through detailed placement. After
the clock tree the databases differ. The clock tree builder's own output is the same line for line;
the logs part in ``flow/post_cts.tcl``, where port registers that arrive early get delay buffers.
The script took those registers in the order of ``lsort -unique`` over the handles that the timing
engine returns, and those handles sort by their memory address, which changes from run to run.
Each buffer changes the arrivals of the registers after it, so the order changes which registers
get buffers and how many.

A trial settled it (``make do-4_1_cts`` at 4 threads from r16's base ``3_place.odb``, four runs in
their own work areas):

.. list-table::
   :header-rows: 1

   * - Script
     - Two runs of the same input
   * - as in ``4fd57a7``
     - two different ``4_1_cts.odb`` (md5 99d6b528..., 259d2205...), and different buffer lines
   * - registers taken in the order of their names
     - the same ``4_1_cts.odb`` twice (md5 3691bcab...)

The order by name is not part of release 1.0, whose flow is ``4fd57a7``'s; it goes in after the
release. No layout has been built through the flow with it.
