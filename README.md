# Quercus-SF segment finder

`segfind` is the drift-tube segment finder of the barrel-muon on-chamber trigger ASIC, in IHP
SG13G2 at 120 MHz. It takes one hit word per layer per core cycle from the TDC collector for the
eight layers of both phi superlayers, keeps the hits in eight two-port hit banks, pairs hits of
adjacent layers into seeds, fits four laterality branches of every seed across all eight layers in
12-stage recursive least-squares fit lanes, and sends the best two segments of every bunch
crossing to the link block. An AHB-Lite slave on the 40 MHz slow-control clock holds the
configuration, the gain tables and the counters. The block is flat, about 50,000 logic cells and
12 SRAM macros in a 4:1 strip.

![Routed layout of the base revision after the ECO, run r16e: SRAMs, cell density, pins, the core_clk trunk and taps (magenta) and fabric_clk (orange)](runs/r16e_route.png)

**Release 1.0** is commit `48b38c1` (tag `v1.0`). Its design, bench, constraints, flow and sign-off configurations are
those of `4fd57a7`, from which run r16 built both revisions in one `make -j2 signoff` from a clean
checkout (runs/r16_release.rst), from 06:31 to 12:23 on 2026-12-26 at 8 threads a revision; the
commits between the two changed only documents, records and the wording of pending reasons. Its status lines:
both sign-off runs pass as SIGNOFF OPEN, both own-check steps fail on utilization, and both release
runs fail on the throughput goal. The release is **not signed off**: both revisions end SIGNOFF OPEN with the
throughput goal open, and their `--release` runs fail on it, since nothing may be open at a release.
Our own utilization check fails on both. What is open is listed below and in `signoff/pending`.

The base revision (run r16e) ended `SIGNOFF OPEN segfind (not signed off): 30 passed; open: goals`
(runs/r16e_signoff.txt). Setup (+0.235 ns at the slow corner), hold (+0.011 ns at the fast corner),
clocks, electrical, DRC, LVS, antennas, IR drop and the record check against r09e pass. The
throughput goal stays open at 12,337 against 12,000 cycles per 1,000 seeds after three attempts
(runs/r14_rate_trials.rst). Our own checks pass except utilization, with 48 dense bins.

![Routed layout of the final revision after its second ECO round, run r16fe2](runs/r16fe2_route.png)

The final revision (run r16fe2: the base's RTL with eco/final_rtl.patch, two ECO rounds) lies in the
base's outline with the base's pins: the frozen check against r16e passes (ports, pin shapes,
outline), and the pin tables written from both layouts are identical. It ended `SIGNOFF OPEN
segfind-final (not signed off): 30 passed; open: goals` (runs/r16fe2_signoff.txt): setup +0.315 ns,
hold +0.002 ns at the fast corner, clocks, DRC, LVS, antennas, IR drop, bench, coverage and mutants
pass. Its sustained rate equals the base's (12,337, and 12,182 with a table written), which meets the
revision's own goal but not the locked 12,000. Own checks: scan shift, four-state reset, TopMetal2 and clock skew pass; utilization fails with 124 dense bins (its placement density is 0.84, which packs the cells tighter).

`make handoff` and `make final-handoff` wrote the views of both revisions from r16e and r16fe2 in the
same clone (not committed; section Hand-off of the run record).

## Since the release: toward release 1.1

Release 1.1 takes the design change that meets the sustained rate and closes in the same layouts what
release 1.0 left open. Release 1.1 is not made yet. The latest layouts are run r22's, built from a
fresh clone of `9326f05` (runs/r22_room_for_the_tree.rst), with the base's ECO round run again on
r22's routed database in run r23 (runs/r23_antenna_and_global_route.rst). Their hand-off views are
committed under views/. Signed off in the project's folder, the base ends `SIGNOFF PASS segfind: 31
passed` (setup +0.193 ns, hold +0.028 ns) and the final revision `SIGNOFF PASS segfind-final: 32
passed` (setup +0.240 ns, hold +0.020 ns). Our own utilization check fails on both, with 4 and 7
dense bins. These were not release runs: r22 was started as `make -j2 signoff`, whose hand-off
calls then failed beside the ECO (since fixed), its steps were finished by hand, and no `--release`
run was made. The earlier layouts of run r21 are superseded. What has landed on main since `48b38c1`:

- Specification and plan: rows 0 and 2 of a time-bin straddle also read the other bin through the
  bank's write port in a cycle in which it writes nothing (interface note, Both bins in one pass;
  plan, the choice against the variant with a second multiplier, the rate table and the SRAM read
  budget with a second read register at each A_DOUT). The 12-cycle loop, the register addresses and
  the pins are unchanged. A fresh review is in doc/design_review.rst (Release 1.1 review), with what
  answered each finding.
- RTL of both revisions, the final revision's patch rebased. The bench gives 11,648 cycles per 1,000
  seeds in both revisions (11,390 with a velocity table written), against 12,000, so the rows of the
  sustained-rate goal are gone from `signoff/pending`.
- Bench: the four runs whose checks rested on release 1.0's pass schedule (workload, arbitration,
  ranking, bank_conflict) now hold under any schedule the specification allows and pass on release
  1.0's RTL and the new one. New parts cover both bins in one pass, a hit write across an other-bin
  request, a core reset across a both-bins pass, and a write beside a read in bank 1. Mutants are in
  section Mutant survivors.
- Repeatability: `make repeat STAGE=...` runs a flow stage twice from one database and fails unless
  both write the same database. NUM_CORES is fixed at 8 unless given on the command line. At 8
  threads the clock tree repeated byte for byte (run r19). Global route did not: the repairs after
  its first pin access number the pin access patterns of new cell classes in an order that changes
  from run to run (292 antenna diodes in run r23). Its hook now drops all pin access data before the
  database is written, since detailed routing computes it again, and `make repeat STAGE=grt` then
  passes at 8 threads and at 4, where it failed without the drop. Detailed routing at 8 threads from a second
  global route of run r22's base wrote the same database as r22, byte for byte. From the global
  route as the hook now writes it, detailed routing and the base's ECO round gave r22's wires and
  run r23's ECO layout again, equal by a dump of every instance, net, pin, wire and guide
  (runs/r23_antenna_and_global_route.rst).
- `make signoff` builds each revision and goes on with the other when one fails, recording every step
  in `build/signoff-status`.
- ECO: hold is repaired against extracted parasitics, and each round ends on its own extraction. On
  r16's final revision the round's figures agreed with the sign-off's within 1 ps (runs/r18_eco_hold.rst).
  The list of hold pins is gone, and the final revision's layout is its single ECO round (`final_eco`).
- Placement: with a gentler density step, a target from the whole core and lane boxes sized to
  their cells, global placement converged on the netlist before the port-A register was cut to 18
  bits (runs/r17_placement.rst, t7), but diverged on the current one. The placer's routability mode
  was the cause found: its congestion estimate never reached its target in any trial, so it fell
  back to its least congested snapshot, from which the top level diverged. Without it both
  revisions' netlists converge (runs/r20_placement_and_repair.rst, p1 and p1f; the flow's builds
  repeat those trials' placement line for line at 8 threads).
- Repair: the setup repair after the clock tree built chains of up to 40 size-1 rebuffer cells and
  then failed on those paths; chains are now removed between two setup repairs. Liberty's slew
  limit (2.51 ns) let size-1 gates drive long nets that no timing repair reached; the repairs after
  global placement and at global route now work to a slew margin of 60%. With both, the base
  netlist ended global route at -0.06 ns (TNS -0.10 ns) by the flow's estimate, without overflow
  (p1s), against -0.86 ns in g7 (run r17).
- Layouts of run r20 (runs/r20_placement_and_repair.rst, builds at `d4980d7`, 8 threads): both
  revisions routed without violations and without overflow at global route, but neither ECO round
  met setup (base -0.634 ns by the sign-off, final revision -2.384 ns by the round's own
  extraction), and the base's ECO layout failed the sign-off's routing rules (Min_Area).
- ECO round (runs/r21_eco_chains_and_skew.rst, `bf74d40`), run again on r20's routed databases
  against the same sign-off extractions. Three causes were found in it and removed: its setup repair
  strung rebuffer cells in series (26 `sg13g2_buf_1`, 3.3 ns, on the base's worst path; 193 cells in
  the final revision's round), so the chains are now removed after each setup repair, which is
  repeated against the sign-off's parasitics; its view after a repair read too well because the
  repair times every net it touches by estimates (+0.303 ns against +0.025 ns), so those nets get the
  extracted parasitics back after each repair; and its own extraction, run in the round's session,
  dropped the router's patches from the database it then wrote (130,617 patches before, 428 after,
  hence the Min_Area failures), so it now extracts a copy in a session of its own. A register that
  stays under the setup margin gets useful skew: a delay cell in front of its clock pin, where its
  output paths keep the margin and its D input 0.1 ns of hold, and never on a port's path. In the
  final revision this took the fanout unit's issue registers, clocked 0.65 ns before the registers
  that feed them across paths spread over 1.5 mm, from -0.503 ns to +0.023 ns.
- Sign-off of run r21 (excerpts in runs/r21e_signoff.txt and runs/r21fe_signoff.txt; figures in
  runs/signoff.csv, recorded by these runs). Base (`eco`): `SIGNOFF PASS segfind: 32 passed`;
  setup +0.167 ns at the slow corner, hold +0.017 ns at the fast corner. Final revision
  (`final_eco`): `SIGNOFF PASS segfind-final: 31 passed`; setup +0.051 ns, hold +0.015 ns. Both
  agree with the rounds' own extractions within 1 ps, and both compare the committed views with the
  ones just built (`rebuilt`). Our own checks: scan shift, four-state reset and TopMetal2 pass on
  both; clock skew passes on the base and fails on the final revision at the slow corner (20 of 427
  port registers up to 436 ps after the mean, as on its layout before the ECO); utilization fails on
  both, with 55 and 64 bins of 50 um above 90% of their free area and the band south-west of the
  banks over its 60% (62.0% and 64.7%). The clock tree adds most of that density over the ranking.
  Both are listed in `signoff/pending`.
- Repeatability of the ECO round: each revision's round, run twice from one database at 8 threads,
  wrote the same database and SDC (same MD5 sums, run r21).
- Gate-level simulation passes every run on the synthesised netlists of both revisions and, in the
  sign-off of run r21, on both final layouts' netlists (24 of 24 each).
- Hand-off views carry a line naming the command that wrote them, and `make views` / `make
  final-views` copy them under views/ for the sign-off's comparison. Each corner's timing view is
  written in a session of its own, and now without the functional mode's driving cell on the clock
  ports, which had counted into every arc (up to 60 ps at the slow corner on release 1.0's layout,
  run r20). The views of both revisions from run r22's layouts are committed (views/base,
  views/final), and both sign-off configurations list them under `[[rebuilt]]`, so each sign-off
  compares them with the views just built.
- Room for the clock tree (run r22, runs/r22_room_for_the_tree.rst). The post-clock-tree script's
  gated word subtrees had 1,546 buffers for 2,718 sinks (175 leaves with one sink), because a word's
  flops sit among other words' flops; they are now grouped by recursive bisection (855 buffers in
  the base). The density target is 0.708 (addon 0.28; at 0.20 global placement diverged), and fixed
  fillers hold 8% of both south bands during global placement. Both revisions converged in global
  placement, reached detailed routing without overflow and with setup -0.07 ns (base) and +0.10 ns
  (final revision, -0.84 ns in run r20) by the flow's estimate, and routed clean. ECO ends by its own
  extraction: base setup +0.193 ns, hold +0.028 ns; final revision setup +0.240 ns, hold +0.020 ns.
  Own checks: clock skew now passes in both (run r21's miss in the final revision is gone), scan
  shift, four-state reset and TopMetal2 pass; utilization fails with 4 bins (base) and 7 bins (final
  revision), against 55 and 64 in run r21, and both south bands pass. The bins left lie in the strip
  between gain table 0 and lane 1's box, at the top edge over the output pins and (final revision)
  beside table 0 with the register block. Sign-off of the base: `SIGNOFF FAIL segfind: 29 passed;
  failed: antenna` (runs/r22e_signoff.txt): one net, net28624, at ratio 214.77 against 200 on a
  `sg13g2_buf_1` input, which the ECO's diode round did not mend; setup +0.193 ns and hold +0.028 ns
  equal the round's own figures. Final revision: `SIGNOFF PASS segfind-final: 30 passed`
  (runs/r22fe_signoff.txt), setup +0.240 ns and hold +0.020 ns. In both, `lock` read N/A (the clone
  lies outside the project's own folder) and `rebuilt` compared views copied from the same build.
  `runs/signoff.csv` is recorded by these two runs.
- `make -j2 signoff` ran each build's hand-off beside its ECO, since `make eco handoff` under `-j2`
  runs both goals at once; each build now calls them one after the other, and the sign-off steps
  test fails on the old Makefile.

- Antennas in the ECO (run r23): a net that the diode rounds leave over the limit now gets the next
  size of its violating load, since the ratio is the wire's area over the gate's. On r22's base the
  round swapped `place24288` from `sg13g2_buf_1` to `sg13g2_buf_2` and the net passed; the `segfind:antenna`
  row is gone from `signoff/pending`. The base's views were written again from that layout (Liberty
  only: the area and a few arcs by some 0.03 ps).

![Routed layout of the base revision after the ECO, run r22e](runs/r22e_route.png)

## Outline and freeze

The core is 3,865.92 x 967.68 um and the die 3,886 x 990 um. The core was set at 4:1 from 50% of
the standard-cell area measured at the floorplan, 1,119,282 um2 in 63,324 cells with scan flops
and ties (run r06), which gives 49.9% by the plan's definition (cells over core less macros) and
69.9% with the macros counted. The derivation is in the plan, section Floorplan. The outline is
kept for the final revision. The RTL was frozen at `6ef1346` and changed once since, at `4848b59`,
for the throughput goal (the retry rule and the early branch end of the interface note, reviewed in
doc/design_review.rst, Third review).

## Targets and results

Figures from the sign-off unless marked, from the clean-checkout run r16 at `4fd57a7`: the base
revision's r16e and the final revision's r16fe2.

| Target | Required | Base revision (r16e) | Final revision (r16fe2) |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | met: setup +0.235 ns at the slow corner (worst a configuration register into the seed finder), TNS 0 | met: setup +0.315 ns (lane 1's state into its request register), TNS 0 |
| Hold | met at every corner | met (worst +0.011 ns, fast corner) | met (worst +0.002 ns, fast corner, a scan hop) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | met |
| Clock tree | taps within 100 ps, port registers within 300 ps of the mean; sign-off's clocks check | taps within 92 ps (slow) and 53 ps (fast); 428 port registers within 300 ps (own check); port skew 0.160 ns against 0.5, clock slew 116.2 ps against 150 | taps within 63 ps (slow) and 45 ps (fast); 428 port registers within 300 ps; port skew 0.190 ns, clock slew 91.6 ps |
| SRAM clock lead | about 1.0 ns | 0.767 to 0.948 ns (slow), 0.334 to 0.448 ns (fast), own check | 0.714 to 1.021 ns (slow), 0.296 to 0.463 ns (fast) |
| Port budgets, constraints | locked limits | sdc, constrained, exceptions pass | pass |
| Global route | no overflow | none, setup +0.12 ns by the flow | none, setup +0.11 ns by the flow |
| Routing, antennas, DRC, LVS | clean | pass (the kit's main rules; extra rules and density not run, as the configuration sets for over 10,000 cells; SRAMs as black boxes) | pass |
| Static IR drop | 3% per rail | 0.15%, fed at 868 points standing for the chip's grid | 0.18% |
| Netlist against RTL | equal | rtl and equiv pass | pass |
| Frozen items | ECO: logic, ports, pins, outline; final: the base's ports, pins and outline | frozen passes | frozen passes against r16e |
| Gate-level simulation | every run | 24 of 24 | 24 of 24 |
| Lanes | 2 to 4, nearest 31,000 cells | LANES = 2 (50,280 logic cells) | 51,065 logic cells (+1.6%) |
| Sustained rate | 12,000 cycles per 1,000 seeds (two lanes) | **missed**: 12,337 (12,319 to 12,362 over bench seeds 1 to 5), listed | **missed**: 12,337 with the table zero, 12,182 with a table written; equal to the base as the revision's own goal asks |
| Utilization | 50% at the floorplan (cells over core less macros) | 49.9% at the floorplan (r06); 55.2% and 73.1% with macros after the ECO (own check); **48 bins** of 50 um above 90% (own check fails) | 55.6% and 73.4% with macros; **124 bins** above 90% (own check fails) |
| Outline | 4:1 strip | core 3,865.92 x 967.68 um, die 3,886 x 990 um | the same |
| Power | not a target | 63.0 mW (sign-off's workload) | 63.4 mW |
| Testbench, coverage | every run; 90% of lines and branches | 16 of 16; 99.3% of lines, 99.2% of branches | 16 of 16; 99.3%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20; the second draw (`--seed 2`, at `da36ef4`) 28 of 30 and 18 of 20, its 4 survivors not observable by the specification | 30 of 30 and 20 of 20 |
| Own checks | scan shift, four-state reset, TopMetal2, clock skew, utilization | all pass but utilization | all pass but utilization |
| Sign-off verdict | SIGNOFF PASS | OPEN, 30 passed; open: goals | OPEN, 30 passed; open: goals |
| Release bars | SIGNOFF PASS with `--release` | FAIL, 30 passed; failed: goals | FAIL, 30 passed; failed: goals (mutants 28 of 30 and 16 of 20 by the main bench alone) |

## Closed and open

Closed: specification and plan with their derivations, reference model, full RTL, self-checking
testbench, per-mode constraints, the flow from synthesis to GDS with our own floorplan, macro, pin,
grid, scan, clock tree and tie placement scripts, the ECO on the routed database, the final revision
in the base's outline and pins, the hand-off views of both revisions (r16e, r16fe2), the outline,
coverage and mutants in CI, and our own checks (scan shift, four-state reset, utilization and
density, clock skew, TopMetal2), each shown failing on a bad input. For both revisions, everything
the sign-off judges passes but the throughput goal, and `make -j2 signoff` built and judged both from
a clean checkout in one command (r16).

Open, each with its figure in `signoff/pending`:

- The sustained rate misses the two-lane target by 3% in both revisions. Three attempts are
  recorded (the retry rule and the early branch end in the design, eight RTL trials in
  runs/r14_rate_trials.rst). Reading the other time bin through the bank's write port reaches
  11,480 to 11,690 in simulation but needs a specification change, bench changes, a review and
  both layouts again.
- Dense bins: 48 in the base and 124 in the final revision after the ECO. Global placement
  never reaches its overflow goal on this floorplan and ends only through the placer's divergence
  check (runs/r12_global_placement.rst). Part of the cause, by an estimate: the flow's density target (0.728) comes
  from the top-level region's lower bound, which counts the lane boxes as free but not the lane
  cells, while all regions together need 0.735 with the placer's pin allowance. Not tried yet: a
  target from all regions together and lane boxes sized to their cells.

Weaknesses found and not removed:

- Release 1.0 could not be rebuilt from its commit with certainty. A clean checkout of `48b38c1`,
  built with `make -j2 signoff NUM_CORES=8` on a fresh machine of the same kind, stopped with exit 2
  after 2 h 06 min. The base was built and judged as above (SIGNOFF OPEN, 30 passed, open: goals;
  setup +0.254 ns, hold +0.0093 ns at the fast corner, clock slew 115.7 ps, port skew 0.149 ns, IR
  drop 0.154%, rate 12,337; own checks fail on utilization alone, with 46 bins). Global placement
  repeated r13 and r16, and the clock tree and all after it did not. The final revision was not
  built: its first ECO round routed clean and ended at hold +0.031 ns by its own view, against
  -0.035 ns by the sign-off's extraction, and the second round stopped in `repair_design` with
  RSZ-0074 (the saved global route of net31343, driven by place31344/X, reached 7 of its 8 pins,
  after an EST-0026 warning of a missing route to g_lane[1].u_fit_lane/_11521_/A). make then
  stopped, so neither the final revision's sign-off nor either `--release` run ran.
- Runs do not repeat exactly. The post-clock-tree script took port registers in an order that
  changes from run to run, so r16 differs from r13 from the clock tree on (base setup +0.235 ns
  against r13e's +0.334 ns). The cause was found and a fix shown at the clock tree step
  (runs/r16_release.rst, section Repeatability); the fix is not part of release 1.0 (section Since
  the release).
- The ECO's own view of hold after rerouting is more optimistic than the sign-off's extraction of
  the same layout: the final's first round ended at +0.030 ns by its reckoning and the extraction
  read -0.061 ns (r16fe), as in r13fe. The second round closes it, and the final's fast-corner hold
  margin is only +0.002 ns. The cause was not found.
- A release counts only the design's own bench, and the final revision's main bench leaves six of
  the default draw's mutants alive there (28 of 30 and 16 of 20, above the bars). The whole run
  catches all of them with its extra bench runs counted. They have no test in the main bench yet;
  they are listed in runs/r16_release.rst (section Release runs). r13's release run of the final
  had the same six, unlisted.
- The cell count is 60% over the estimate (runs/r01_synthesis.rst).
- The rebuilt clock subtrees arrive up to 0.5 ns later than the builder's at the placement
  estimate. The sign-off passes with them, but the skew they add inside the ranking was not
  studied further.

## Mutant survivors

Both revisions are run with the default mutant draw and with `--seed 2`. The main run list is full,
so `+test=ranking_drops` and a second ranking run (`+seed=5`) are in the `[[extra_bench]]` table of
both sign-off configurations and count only under coverage and mutants, never at a release.

`+test=neighbour_write` follows the bank conflicts. Hits go into one word of bank 1 in every cycle
while a read is made of the word whose address differs in bit 2. With VDRIFT 0 the branches of a
lone pair in layers 2 and 3 read only that word of bank 1, and none of their reads may be refused.
The fan-out then reads a pair of layers 0 and 1 beside 600 writes, and the seed must reach the lanes
before the writes end.

| Draw | Mutant | Test or reason |
|---|---|---|
| default | segfind.sv:161, lane 0's other-bin request to bank 6 | `finish_order` (1) |
| default | hit_bank.sv:96, `\|wants_other` inverted in bank 5 | `finish_order` (1) |
| 2 | hit_bank.sv:31, bank 1's address compare for the fan-out | `neighbour_write` |
| 2 | fit_lane.sv:330 (final 345), `!found_read` stuck at 0 | (2) |
| 2 | fit_lane.sv:358 (final 373) and fanout.sv:146, lost resets | (3) |
| 2 | sram_1p_256x32.sv:16, `!write` stuck at 1 | (4) |
| 2, final | clock_gate.sv:9, VEL_OFFSET[9] gate clock inverted | (5) |

1. No other-bin read of that bank is served, so a branch reads rows 1 and 3 itself with the same
   result and takes up to two more passes. A bound on lane idle time cannot be made sound, because
   the note bounds neither the seed finder's nor the fan-out's time between seeds. `finish_order`
   compares finishing order instead. Seed S straddles at the bank under test and seed Q never visits
   it, and both make 12 passes when every request is served (quiet banks, MIN_HITS 2). A swept send
   point must send the selection over the segments that arrived in time, in finishing order. With
   either mutant Q overtakes S and other words are sent. The test rests on the fan-out handling one
   seed at a time (Fan-out, and the plan's one branch a cycle), and it catches a mutant only while Q
   is issued less than 24 cycles after S, which holds on this RTL.
2. A branch whose own word fails the cut while the other bin holds a hit is read again alone and cut
   one pass later. BRANCH_CUT is the same and nothing is sent. The finish time is not specified
   (Both bins in one pass).
3. Flags that the reset stages ahead of them flush within three cycles. Every core reset lasts at
   least 24 core cycles (Clocks and resets), and the stages after them are reset. Reasoned from the
   RTL and the note, no hand mutation run.
4. During a gain-table write the macro also returns the written word, which reaches `ahb_hrdata`
   only in the write's last cycle. The note (Register interface) defines read data only for reads.
5. The entry takes its write half a core cycle earlier, all eight bits together. The note lets a
   write take effect in any core cycle of its transfer (Velocity offsets).

| Revision, draw | Mutants (all, control) |
|---|---|
| base, default | 30 of 30, 20 of 20 (with `finish_order`) |
| final, default | 30 of 30, 20 of 20 (with `finish_order`) |
| base, `--seed 2` | 28 of 30, 18 of 20 (with `finish_order`, run r20) |
| final, `--seed 2` | 27 of 30, 18 of 20 (with `finish_order`, run r20) |

Figures from `signoff run ... --only lock,design,bench,coverage,mutants`; the bars are 26 of 30 and
14 of 20. The `--seed 2` rows were run again at `1e42d67` (`--only lock,design,bench,mutants`), with
the same survivors as the table above lists for that draw.

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts (in `$FLOW_HOME`) with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE` holding its Python
module) and the IHP SG13G2 kit (in `$PDK_ROOT`). Only SIGNOFF PASS from `signoff` is a sign-off.

| Command | Does |
|---|---|
| `make test` | the testbench through `signoff run signoff/segfind.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan insertion, grid and placement into `build/segfind` |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan`, `make check-scan` | floorplan and scan chain checks on the placed database |
| `make final` | the flow to the routed database and GDS (flow variant `base`) |
| `make eco` | the sign-off's extraction of the base run, then the ECO on the routed database (`flow/eco.tcl`), its final report and GDS (flow variant `eco`, the layout that is signed off) |
| `make eco2` | a second ECO round from the first round's output, against the sign-off's extraction of it (flow variant `eco2`; sign it off with `-D variant=eco2`) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, netlist, SPEF, abstract LEF, Liberty for the slow, typical and fast corners, resolved SDC of each mode; the LEF, Liberty and SDC files name the command on their first line |
| `make views`, `make final-views` | copy the abstract, Liberty and mode SDCs of either revision under `views/`, where the sign-off compares them with a rebuild |
| `make repeat STAGE=cts` (or `place`, `grt`, `route`) | the stage twice from its saved input database in two work areas, failing unless both write the same database |
| `make checks`, `make final-checks` | our own checks on the base's or the final revision's final layout: scan shift, four-state reset, TopMetal2, clock skew at both corners, utilization |
| `make -j2 signoff` | both revisions from sources to GDS, ECO and hand-off side by side, the whole `signoff` run, own checks and `signoff run --release` of each; a revision goes on when the other fails; a line per step from `build/signoff-status`, and it fails if any step did |
| `make power-sources` | writes the feed points of the IR check from the floorplan |
| `make pin-tables` | writes the pin tables of doc/integration.rst from the final layout, and fails on an unplaced, off-edge or overlapping pin |
| `make final-src` | the final revision's sources in `build/final/src`: rtl/, model/ and tb/ with `eco/final_*.patch` applied |
| `make final-place`, `final-cts`, `final-route`, `final-finish` | the final revision through the same flow scripts (flow variant `final`, `DESIGN_JSON=eco/design_final.json`) |
| `make final-eco`, `make final-signoff` | the final revision's ECO (variant `final_eco`, the final revision's layout) and its whole sign-off run (`signoff/segfind_final.toml`); `make final-eco2` adds a second round (variant `final_eco2`) that the chain does not use |
| `make final-handoff` | the final revision's hand-off views in `build/handoff-final` |
| `make image STAGE=6_final PNG=...` | a layout picture |
| `bash .ci/run` | what CI runs |

The test command is `bash .ci/run`.

Our SDC sets no slew limit on clock paths, so no clock slew script of our own is needed; sign-off
reads the clock-pin slew itself.

## Documents

- doc/plan.rst: the plan, with the derivation of the main sizes and margins.
- doc/interface.rst: ports, registers and behaviour, the specification the testbench is written from.
- doc/design_review.rst: the review findings and what covers them.
- doc/integration.rst: what the chip provides and gets back, with the pin tables written from the
  layout by scripts/pin_tables.tcl.
- eco/: the final revision's RTL, model and testbench changes as patches, its design description
  and the make fragment that applies them.
- runs/: the run table and the records of the runs that decided something. runs/signoff.csv is
  written by `--record` runs (the base's rows by run r09e, the final revision's by run r13fe) and
  holds the figures that the sign-off's record check compares each later run with.
