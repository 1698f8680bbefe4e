Run table
=========

Every run is at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup uncertainty,
in mode func, with the flow's SDC (scan_en left free). Slack at placement is with ideal clocks,
from the clock tree on with propagated clocks and placement parasitics, at global routing with
its parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core (um)
     - Cell area (um2)
   * - r01 synthesis
     - ``34859a3``
     - synthesis
     -
     -
     -
     -
     -
     -
     - 908,297 (LANES = 2)
   * - r02 first placement
     - ``34859a3``
     - global and detailed placement
     - -1.63
     - -66.04
     - not judged
     - not run
     - not run
     - 3,800 x 945
     - 1,181,759
   * - r03 placement after fixes
     - ``29d3278``
     - global and detailed placement
     - -0.064
     - -0.548
     - not judged
     - not run
     - not run
     - 3,800 x 945
     - 1,181,759
   * - r04 trial clock tree
     - ``9b90b38``
     - clock tree (stock builder), repair
     - -1.06
     - -16.58
     - -0.58 (repair stopped)
     - not run
     - not run
     - 3,800 x 945
     - not recorded
   * - r05 own clock tree (three trials)
     - ``802bf18``
     - clock tree (own trunk and taps), repair
     - -0.08
     - -0.27
     - met at 0.03 ns margin
     - not run
     - not run
     - 3,800 x 945
     - not recorded
   * - r06 first full pass, 50% outline
     - ``6cf7821``
     - synthesis to GDS, whole sign-off run
     - -1.008 (sign-off)
     - -100.3 (sign-off)
     - -0.090 (sign-off, one SRAM input)
     - none (18 rounds)
     - router clean; one antenna
     - 3,865.92 x 967.68
     - 1,255,966 (74,198 logic cells, routed)
   * - r06e first ECO on r06, no margins
     - ``27fb4cd``
     - ECO, final report, GDS; sign-off slack, electrical, antenna, routing, lvs, frozen, equiv
     - -0.775 (sign-off)
     - -2.904 (sign-off)
     - +0.029 (sign-off)
     - none
     - router clean; one antenna
     - 3,865.92 x 967.68
     - not recorded
   * - r07 register names kept, 50% outline
     - ``10496fb``
     - synthesis to GDS (flow's own final report)
     - -0.73 (flow); -1.260 (sign-off's SPEF)
     - -7.01 (flow); -21.6 (sign-off's SPEF)
     - -0.074 (sign-off's SPEF)
     - one (Metal5), routed clean
     - router clean; two antenna nets
     - 3,865.92 x 967.68
     - not recorded
   * - r07e ECO on r07, with margins and SRAM input buffers
     - ``f62de5c``
     - ECO, final report, GDS, whole sign-off run
     - -0.151 (sign-off)
     - -1.006 (sign-off)
     - met (sign-off)
     - none
     - router clean; no antenna; drc passes
     - 3,865.92 x 967.68
     - 1.2651e6 (sign-off's cell_area_um2)
   * - t1 trial: read registers, shared ties (r07's floorplan and RTL)
     - uncommitted, see runs/r08_trials.rst
     - global route
     - -0.83 (fitted RC, global routing)
     - -17.54
     - not judged
     - none (18 rounds, congestion allowed)
     - not run
     - 3,865.92 x 967.68
     - not recorded
   * - t3 trial: as t1, lane regions, SRAM input buffers, router's Metal5 fixed
     - uncommitted, see runs/r08_trials.rst
     - global route
     - -1.44 (fitted RC, global routing)
     - -20.66
     - not judged
     - none (6 rounds, no allowance)
     - not run
     - 3,865.92 x 967.68
     - not recorded
   * - t4 trial: lane boxes below the gain tables
     - uncommitted, see runs/r08_trials.rst
     - global placement, stopped (overflow 0.41 after 3,100 iterations)
     -
     -
     -
     -
     -
     - 3,865.92 x 967.68
     -
   * - r08 new retry rules, flow fixes of the r07e findings
     - ``0030b8e`` (RTL ``4848b59``)
     - synthesis to GDS (flow's own final report)
     - -0.39 (flow); -0.792 (sign-off's SPEF)
     - -1.51 (flow); -8.12 (sign-off's SPEF)
     - -0.053 (sign-off's SPEF)
     - none (6 rounds, no allowance)
     - router clean; antenna clean after three rounds
     - 3,865.92 x 967.68
     - not recorded
   * - r08e ECO on r08
     - ``1c187e2``
     - ECO, final report, GDS, whole sign-off run
     - -1.190 (sign-off)
     - -8.922 (sign-off)
     - +0.018 (sign-off)
     - none
     - router clean; no antenna; drc passes
     - 3,865.92 x 967.68
     - 1.2463e6 (sign-off's cell_area_um2)
   * - r08e2 second ECO round on r08e
     - ``1c187e2``
     - ECO (flow's end figure only; not signed off)
     - -1.413 (flow, sign-off SPEF on unchanged nets)
     - -14.1 (flow)
     - +0.030 (flow)
     - none
     - router clean; no antenna
     - 3,865.92 x 967.68
     - not recorded
   * - t5 placement trial (became r09)
     - ``cb7f022``
     - global and detailed placement from r08's floorplan
     - not judged (see r09)
     -
     - not judged
     - not run
     - not run
     - 3,865.92 x 967.68
     - lanes 67.3% and 67.8% seen by global placement
   * - r09 lane boxes below the tables, rebuilt gated subtrees
     - ``cb7f022``
     - placement to detailed route and final report (from r08's synthesis and floorplan)
     - +0.54 (flow's extraction); +0.12 at global route
     - 0
     - +0.03 (flow)
     - none
     - router clean after one antenna round
     - 3,865.92 x 967.68
     - 840,626 movable at placement
   * - r09e ECO on r09
     - ``449add1``
     - ECO, final report, GDS, whole sign-off run
     - +0.258 (sign-off)
     - 0 (sign-off)
     - +0.008 (sign-off)
     - none
     - router clean; no antenna; drc passes
     - 3,865.92 x 967.68
     - 1.2408e6 (sign-off's cell_area_um2)
   * - r09f final revision, first layout (RTL patch of ``e5a2ba4``)
     - ``e5a2ba4``
     - synthesis to detailed route and final report; not signed off
     - +0.23 (flow's extraction); +0.07 at global route
     - 0
     - +0.03 (flow)
     - none
     - router clean after one antenna round
     - 3,865.92 x 967.68
     - 850,065 movable at placement
   * - r10 final revision placed again (stopped)
     - ``11811c0``
     - synthesis, floorplan, global placement stopped at iteration 2,890 (overflow 0.36 to 0.40)
     -
     -
     - not judged
     - not run
     - not run
     - 3,865.92 x 967.68
     - not recorded
   * - r12 final revision placed at 8 threads, then at density 0.84
     - ``700bdcd``, ``6f511aa``
     - global placement at the base's target (stopped, overflow near 0.37), then at 0.84 to detailed
       placement
     - +0.67 (flow, ideal clocks, at 0.84)
     - 0
     - not judged
     - not run
     - not run
     - 3,865.92 x 967.68
     - 850,065 movable; 17 bins over 90% at placement
   * - r13/r13e base from a clean checkout, ECO
     - ``700bdcd`` (flow), ``2168547`` (ECO, sign-off)
     - synthesis to GDS, ECO, whole sign-off run, own checks, release run
     - +0.334 (sign-off)
     - 0 (sign-off)
     - +0.0085 (sign-off)
     - none
     - router clean; drc passes
     - 3,865.92 x 967.68
     - 1.2408e6 (sign-off); 46 dense bins
   * - r13f/r13fe final revision from a clean checkout, ECO
     - ``6f511aa`` (flow), ``2168547`` (ECO, sign-off)
     - placement to GDS, ECO, whole sign-off run, own checks, release run
     - +0.302 (sign-off)
     - 0 (sign-off)
     - -0.054 (sign-off, 2 endpoints)
     - none
     - router clean; drc passes
     - 3,865.92 x 967.68
     - 1.2492e6 (sign-off); 124 dense bins
   * - r13fe2 second ECO round of the final revision
     - ``99e60d8``
     - ECO with named hold delays, ``--only`` sign-off run (timing, clocks, electrical, frozen,
       antenna)
     - +0.294 (sign-off)
     - 0 (sign-off)
     - +0.024 (sign-off)
     - none
     - router clean
     - 3,865.92 x 967.68
     - 5 cells added
   * - r14 sustained-rate trials (RTL copies, bench only)
     - ``6f511aa``
     - Verilator bench runs of eight RTL variants; no layout
     -
     -
     -
     -
     -
     -
     - best 11,480 to 11,600 cycles per 1,000 seeds (two bench runs fail)
   * - r15 base placed at 0.84 without the routability phase (stopped)
     - ``6f511aa``
     - global placement at 2 threads, stopped at iteration 750 (overflow 0.27 to 0.30)
     -
     -
     - not judged
     - not run
     - not run
     - 3,865.92 x 967.68
     - not recorded
   * - r16/r16e base from a clean checkout in one command, ECO (release 1.0)
     - ``4fd57a7``
     - synthesis to GDS, ECO, whole sign-off run, own checks, release run, hand-off
     - +0.235 (sign-off)
     - 0 (sign-off)
     - +0.011 (sign-off)
     - none
     - router clean; drc passes
     - 3,865.92 x 967.68
     - 1.2406e6 (sign-off); 48 dense bins
   * - r16f/r16fe2 final revision in the same command, two ECO rounds (release 1.0)
     - ``4fd57a7``
     - placement to GDS, two ECO rounds, whole sign-off run, own checks, release run, hand-off
     - +0.315 (sign-off)
     - 0 (sign-off)
     - +0.002 (sign-off)
     - none
     - router clean; drc passes
     - 3,865.92 x 967.68
     - 1.2495e6 (sign-off); 124 dense bins
   * - r16 repeatability trial of the clock tree step
     - ``4fd57a7`` and the order fix
     - ``do-4_1_cts`` four times at 4 threads from r16's base ``3_place.odb``
     -
     -
     -
     -
     -
     -
     - two different databases without the fix, the same database twice with it
   * - r17 placement trials on the new netlist (t0 to t7)
     - ``5967f97`` (settings of t7)
     - global placement and legalisation, 8 threads
     - -2.83 (t7, flow's report at placement)
     - -625 (t7)
     -
     - 0.0999, converged (t7)
     -
     - 3,865.92 x 967.68
     - worst 50 um bin 84.2% of its free area, none above 90%
   * - r18 ECO round against its own extraction, on r16's final revision
     - ``a55a11e`` (before the 10 ps pass margin)
     - second ECO round from r16's ``final_eco``, 4 threads, sign-off parasitics and timing
     - +0.315 (sign-off)
     - 0
     - +0.031 (sign-off, fast)
     - none
     - not run
     - 3,865.92 x 967.68
     - round's own figures within 1 ps of the sign-off
   * - r17 e2 to e5 placement trials on the current netlist
     - ``19f4755`` with settings on the command line
     - global placement and legalisation, 4 or 8 threads
     - +0.66 (e2) to -6.48 (e4), flow's report at placement
     -
     -
     - e2, e3, e5 diverged (reverted to 0.195 to 0.250); e4 converged (0.0997)
     -
     - 3,865.92 x 967.68
     - 2 to 12 bins above 90% at placement
   * - r17 g7: t7's placement through clock tree and global route
     - ``5967f97``
     - global route, 8 threads
     - -0.86 (flow, after its repair)
     - -12.8
     - +0.03 (flow)
     - none
     -
     - 3,865.92 x 967.68
     - worst path through 40 size-1 buffers from the post-clock-tree repair
   * - r17 g4: e4's placement through the clock tree
     - ``87797ae`` with settings on the command line
     - clock tree and its repair, 8 threads
     - -2.77 (placement estimates)
     - -3,580
     - +0.03
     -
     -
     - 3,865.92 x 967.68
     -
   * - r19 repeat runs at 8 threads
     - ``87797ae``
     - clock tree twice, global route twice, an ECO round twice
     -
     -
     -
     -
     -
     -
     - clock tree and ECO round byte for byte the same; global route not (444 bytes)
   * - r20 p1, p3: placement without routability mode, carried through global route
     - ``172baf3`` with settings on the command line
     - global route (p1), clock tree (p3), 4 threads
     - -0.47 (p1, flow at global route); -0.28 (p3 after the tree)
     - -3.12 (p1)
     - +0.03 (flow)
     - p1: none after 11 extra iterations
     -
     - 3,865.92 x 967.68
     - placement converged (0.0998, 0.0996)
   * - r20 p1s: p1 with a slew margin of 60%
     - ``172baf3`` with settings on the command line
     - global route, 4 threads
     - -0.06 (flow at global route)
     - -0.10
     - +0.03 (flow, after the tree)
     - none after 11 extra iterations
     -
     - 3,865.92 x 967.68
     - +0.103 ns at the end of global route's setup repair
   * - r20e: base build and ECO round
     - ``d4980d7``
     - ECO round routed, 8 threads
     - -0.635 (round's own extraction)
     - -2.6
     - +0.031 (fast, after the second pass)
     - none
     - 0 after detailed route
     - 3,865.92 x 967.68
     - setup +0.025 before routing the ECO's 257 nets
   * - r20fe: final revision build and ECO round
     - ``d4980d7``
     - ECO round routed, 8 threads
     - -2.384 (round's own extraction after routing; -0.435 before)
     - -10.7
     - +0.023 (fast)
     - none
     - 0 after detailed route
     - 3,865.92 x 967.68
     - 224 setup buffers, 193 of them in 11 rebuffer chains (run r21's record); not signed off
   * - r21e: base ECO round again, from r20's routed base
     - ``bf74d40``
     - ECO round routed, signed off, 8 threads
     - +0.167 (sign-off; own extraction +0.167)
     - 0
     - +0.017 (fast, sign-off)
     - none
     - 0 (sign-off's routing and drc checks)
     - 3,865.92 x 967.68
     - 1,291,740; SIGNOFF PASS (32 passed); own checks fail on utilization (55 bins)
   * - r21fe: final revision's ECO round again, from r20's routed final revision
     - ``bf74d40``
     - ECO round routed, signed off, 8 threads
     - +0.051 (sign-off; own extraction +0.051)
     - 0
     - +0.015 (fast, sign-off)
     - none
     - 0 (sign-off's routing and drc checks)
     - 3,865.92 x 967.68
     - 1,319,180; SIGNOFF PASS (31 passed); own checks fail on utilization (64 bins) and clock skew (20 port registers over 300 ps at the slow corner)
   * - r22 tB: base placement and clock tree at density addon 0.28
     - ``6b8ace4`` (addon on the command line)
     - clock tree, 4 threads, scratch
     - +0.04 (after the tree's repair)
     - 0
     - +0.03
     - not run
     - not run
     - 3,865.92 x 967.68
     - global placement converged (iteration 1,290); 9 bins over 90% and south band west 63.4% after the tree (tA at 0.20 diverged)
   * - r22 tC2: word subtrees by bisection on r20's base placement
     - ``6b8ace4`` with the new ``flow/post_cts.tcl``
     - clock tree, 3 threads, scratch
     - +0.02 (after the tree's repair)
     - 0
     - +0.03
     - not run
     - not run
     - 3,865.92 x 967.68
     - 795 word-subtree buffers against 1,546; 12 bins over 90% against 43; south band west 62.0%
   * - r22e: base, room for the clock tree, from synthesis in a fresh clone
     - ``9326f05`` (flow ``738f495``)
     - ECO round routed, signed off, 8 threads
     - +0.193 (sign-off; own extraction +0.193); -0.07 at global route
     - 0
     - +0.028 (fast, sign-off)
     - none
     - 0 (routing and drc pass); **antenna fails on one net** (ratio 214.77)
     - 3,865.92 x 967.68
     - 1,281,080; SIGNOFF FAIL (29 passed; failed: antenna); own checks fail on utilization (4 bins)
   * - r22fe: final revision, room for the clock tree, from synthesis in a fresh clone
     - ``9326f05`` (flow ``738f495``)
     - ECO round routed, signed off, 8 threads
     - +0.240 (sign-off; own extraction +0.240); +0.10 at global route
     - 0
     - +0.020 (fast, sign-off)
     - none
     - 0 (routing, drc, antenna pass)
     - 3,865.92 x 967.68
     - 1,301,700; SIGNOFF PASS (30 passed); own checks fail on utilization (7 bins)
   * - r23 repeat of global route from r22's base ``4_cts.odb``, with and without the pin access drop
     - ``af09f96``, the drop in a hook file given on the command line
     - global route twice each, 4 threads, scratch
     - -0.07 (stage end, all four runs)
     - -0.09
     - -0.02
     - none
     - not run
     - 3,865.92 x 967.68
     - without the drop FAIL (databases differ in 292 diodes' pin access pattern index); with it PASS; at 8 threads with the committed hook (``fa16b18``) PASS
   * - r23 global and detailed route again from r22's base ``4_cts.odb``
     - ``4bb4a31``
     - detailed route, 8 threads, scratch
     - -0.07 at global route
     - -0.09
     - -0.02
     - none
     - same ``5_2_route.odb`` as r22 (md5 ``e5d5c922``)
     - 3,865.92 x 967.68
     - global route database equal to r22's once pin access data is dropped from both
   * - r23e: base ECO round again on r22's routed base, with the larger-load antenna round
     - ``4bb4a31``
     - ECO round routed, signed off, 8 threads (sign-off at 3)
     - +0.193 (sign-off; own extraction +0.193)
     - 0
     - +0.028 (fast, sign-off)
     - none
     - 0 (routing, drc, antenna pass)
     - 3,865.92 x 967.68
     - 1,281,090; SIGNOFF PASS (31 passed); r22fe signed off again beside it: SIGNOFF PASS (32 passed); own checks fail on utilization (4 bins)
   * - r24e: base, the fan-out's new discard rule and the scrub through the sweep, from synthesis
     - ``d254eee``
     - synthesis to ECO round, hand-off and sign-off in ``make -j2 signoff``, 8 threads
     - +0.292 (sign-off; own extraction +0.291); +0.06 at global route
     - 0
     - +0.029 (fast, sign-off)
     - none
     - 0 (routing, drc, antenna pass)
     - 3,865.92 x 967.68
     - 1,273,645; SIGNOFF PASS (31 passed, ``--record``; ``--release`` 32 passed); own checks fail on utilization (2 bins)
   * - r24fe: final revision, the same RTL change, from synthesis
     - ``d254eee``
     - synthesis to ECO round, hand-off and sign-off, beside r24e, 8 threads
     - +0.248 (sign-off; own extraction +0.248); +0.01 at global route
     - 0
     - +0.028 (fast, sign-off)
     - none
     - 0 (routing, drc, antenna pass)
     - 3,865.92 x 967.68
     - 1,307,277; SIGNOFF PASS (32 passed; ``--release`` 32 passed); own checks fail on utilization (8 bins, south band west 60.6%)
   * - r25e: base, the ranking frees entries of a future crossing, from synthesis
     - ``a6c74e4``
     - synthesis to ECO round and hand-off in ``make -j2 signoff``, 8 threads; sign-off at ``d7db8d5``
     - +0.277 (sign-off; own extraction +0.277); +0.05 at global route
     - 0
     - +0.028 (fast, sign-off)
     - none
     - 0 (routing, drc, antenna pass)
     - 3,865.92 x 967.68
     - 1,275,100; SIGNOFF PASS (31 passed, ``--record``; ``--release`` 32 passed); own checks fail on utilization (3 bins) and the taps (101 ps)
   * - r25fe: final revision, the same RTL change, from synthesis; ECO again with the detour and capacitance repairs
     - ``a6c74e4``, ECO ``d7db8d5``
     - synthesis to route beside r25e, 8 threads; first ECO failed clocks (port skew 0.527 ns) and electrical (372 fF); ECO and hand-off again
     - +0.120 (sign-off; own extraction +0.120); -0.42 at global route
     - 0
     - +0.030 (fast, sign-off)
     - none after 21 extra iterations
     - 0 (routing, drc, antenna pass)
     - 3,865.92 x 967.68
     - 1,313,500; SIGNOFF PASS (32 passed; ``--release`` 32 passed); own checks fail on utilization (6 bins, south band west 62.4%)
