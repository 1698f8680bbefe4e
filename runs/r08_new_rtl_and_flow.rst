Run r08: the new retry rules, and the flow fixes of the r07e findings
=====================================================================

The whole flow from synthesis at commit ``0030b8e`` (RTL of ``4848b59``: the time-bin reach rule and
the early branch end), stages at 4 to 12 threads, then ``make eco`` at 12 threads (commit
``1c187e2``), then the whole sign-off run. Trials t1, t3 and t4 (runs/r08_trials.rst) chose the
flow settings.

What changed against r07
------------------------

* RTL: fit lanes with the reach rule and the early end (runs/r08_trials.rst does not cover them;
  the bench, coverage and mutants do).
* Read registers held beside the SRAM outputs through global placement, reset ties shared, lane
  regions for global placement, fitted layer and wire RC with a setup margin of 0.1 ns, SRAM input
  buffers on nets over 150 um, the global router's top layer moved to TopMetal1 at zero capacity and
  the adjustments 0.65, 0.5, 0.15, no congestion allowance, a buffer among far fabric_clk registers
  and late port registers moved up their branch.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 53,575 cells by the sign-off's count; lanes 126,127 and 125,591 um2
   * - placement
     - 272 read registers held; 10,369 reset ties shared to 2,736; longest SRAM output wire 47.4 um,
       largest output load 10.8 fF (slow)
   * - clock tree
     - tap means 3.168 to 4.138 ns before balance, 3.981 to 4.138 after; no fabric_clk register far
       from its leaf; setup -0.38 ns, TNS -0.72 ns (placement estimate, fitted RC)
   * - global route
     - 589 SRAM inputs buffered; no overflow after 6 extra rounds, no congestion allowance; pin
       access 568 s, the step 20 min at 6 threads; antenna repair at global routing ended at 0;
       setup -0.38 ns, TNS -1.05 ns by the flow
   * - detailed route
     - 86 min at 10 threads: the first route 61 min to 0 violations, then three antenna rounds (9
       nets, then 1 net twice, with 18, 8 and 8 diodes) to 0. The flow now stops after two rounds
       and leaves the rest to the ECO (MAX_REPAIR_ANTENNAS_ITER_DRT, set after this run)
   * - final report
     - setup -0.39 ns, TNS -1.51 ns with the flow's own extraction; largest SRAM output load 11.3 fF

Estimates against the sign-off's extraction
-------------------------------------------

``scripts/rc_correlation.tcl`` on each stage's database of r08, with the fitted RC, against the
sign-off's SPEF of the routed base layout (slow corner, flow SDC). The ratios are estimated wire
capacitance over the SPEF's, per net. 3_place is timed with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate
     - WNS / TNS (ns)
     - median cap ratio
     - nets over 200 um, median
   * - 3_place
     - placement
     - -1.181 / -9.47
     - 1.057
     - 1.082
   * - 4_cts
     - placement
     - -0.380 / -0.72
     - 1.112
     - 1.084
   * - 5_1_grt
     - placement
     - -0.196 / -0.64
     - 1.115
     - 1.084
   * - 5_1_grt
     - global routing
     - -0.365 / -1.04
     - 1.065
     - 1.067
   * - routed
     - sign-off SPEF
     - -0.792 / -8.12
     - 1
     - 1

The gap at global routing fell from 1.26 ns (r07, where the flow read 0.00 ns) to 0.43 ns. Every
endpoint that the SPEF puts below -0.1 ns is in lane 1: its gain-table multiply (slope_step,
lever_residual) and its bank requests, on the nets that run round gain table 1 (runs/r08_trials.rst).
Those nets sit below the median ratio, so the per-layer fit cannot close that gap.

ECO
---

``make eco`` at 12 threads, about 50 minutes, against the sign-off's extraction of the routed base
layout::

   [INFO FLW-0021] Start, with the sign-off's parasitics: setup WNS -0.792 ns, TNS -8.1 ns; hold WNS -0.053 ns
   [INFO FLW-0025] 0 macro inputs break an antenna rule at the start
   [INFO FLW-0021] After setup repair: setup WNS 0.280 ns, TNS 0.0 ns; hold WNS -0.053 ns
   [INFO FLW-0021] After hold repair: setup WNS 0.280 ns, TNS 0.0 ns; hold WNS 0.030 ns
   [INFO FLW-0022] 170 cells added, 0 removed, 51 resized, 0 moved; 454 nets to route again
   [INFO FLW-0023] Antenna round 1: 7 nets before, 0 after
   [INFO FLW-0021] End, with the sign-off's parasitics for unchanged nets and estimates for the rest: setup WNS -0.757 ns, TNS -4.4 ns; hold WNS 0.025 ns

The repair met setup by its estimates, and the rerouted lane 1 nets then came out longer than
estimated: the sign-off reads -1.190 ns on the ECO's layout, worse than the base's -0.792 ns. A second
round (variant eco2, the commands of ``make eco2`` at 6 threads) started from this output against
the sign-off's extraction of r08e::

   [INFO FLW-0021] Start, with the sign-off's parasitics: setup WNS -1.190 ns, TNS -8.9 ns; hold WNS 0.018 ns
   [INFO FLW-0021] After setup repair: setup WNS 0.237 ns, TNS 0.0 ns; hold WNS 0.018 ns
   [INFO FLW-0022] 78 cells added, 0 removed, 26 resized, 0 moved; 194 nets to route again
   [INFO FLW-0021] End, with the sign-off's parasitics for unchanged nets and estimates for the rest: setup WNS -1.413 ns, TNS -14.1 ns; hold WNS 0.030 ns

It went the same way, worse by its own end figure, so it was not signed off. Repair in rounds does not
converge while the lane 1 nets run round the table: the fix belongs in placement.

Sign-off
--------

The whole run, ``signoff run signoff/segfind.toml -j 9 --record`` (excerpt in runs/r08e_signoff.txt),
ended::

   SIGNOFF FAIL segfind (not signed off): 26 passed; failed: electrical; open: slack, clocks, goals

electrical failed only because its pending row had nothing left under it: the SRAM outputs now drive
11 to 14 fF, and the row is removed. Against r07e:

.. list-table::
   :header-rows: 1

   * - Item
     - r07e
     - r08e
   * - setup, slow corner (ns)
     - -0.151, 22 endpoints, TNS -1.006
     - -1.190, 14 endpoints, TNS -8.922
   * - hold (ns)
     - +0.013
     - +0.018
   * - electrical
     - 3 SRAM outputs at 98 to 99 fF against 64
     - passes
   * - clocks
     - port skew 0.635 ns, fabric_clk leaf slew 214 ps (typical)
     - port skew passes; slew 330 ps on 61 gated ranking leaves (typical)
   * - cell area (um2)
     - 1,265,150
     - 1,246,300
   * - wire length (um)
     - 4.29 million
     - 4.59 million
   * - throughput goal (cycles per 1,000 seeds)
     - 14,267
     - 12,337
   * - own checks
     - clock skew and utilization fail
     - scan shift, four-state reset, TopMetal2 and clock skew (429 port registers within 300 ps)
       pass; utilization fails on 57 dense bins

Passed besides: lock, design, size, structure, bench, crossings, placement, antenna, equiv, coverage,
grid, parasitics, corners, gatesim (24 of 24), power (63.8 mW), macros, frozen, exceptions,
constrained, mutants, sdc, routing, ir, rtl (6 of 34,914 points on random cycles), lvs, drc (main
rules; extra rules and density not run).

What failed and why
-------------------

* Setup is all lane 1 (the worst five reported; the worst ten by our own timing with the sign-off
  SPEF). The worst path runs from lever_residual[2] through the gain multiply to slope_step[15],
  and its cells alternate between y 476 to 500 um, below gain table 1, and y 660 to 780 um, above
  it (the table spans 537 to 656 um): the lane region put cells over the table and legalisation
  split them round it. Fix at the cause in the next run: a lane box that does not hold its table.
* Clock slew at the typical corner: the ranking's gated word clocks, new in this tree; not yet
  read in detail.
* The ECO made setup worse, because the repair trusts estimates on nets that it then reroutes.
* The goal is missed by 3% (plan, Throughput).

Not checked
-----------

The hand-off views were not written for r08e. The kit's extra DRC rules and density were not run.
