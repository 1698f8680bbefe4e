# Quercus-SF segment finder

`segfind` is the drift-tube segment finder of the barrel-muon on-chamber trigger ASIC, in IHP
SG13G2 at 120 MHz. It takes one hit word per layer per core cycle from the TDC collector for the
eight layers of both phi superlayers, keeps the hits in eight two-port hit banks, pairs hits of
adjacent layers into seeds, fits four laterality branches of every seed across all eight layers in
12-stage recursive least-squares fit lanes, and sends the best two segments of every bunch
crossing to the link block. An AHB-Lite slave on the 40 MHz slow-control clock holds the
configuration, the gain tables and the counters. The block is flat, about 52,000 logic cells and
12 SRAM macros in a 4:1 strip. The final revision adds the velocity offsets to the base's RTL
(eco/final_rtl.patch) and keeps the base's outline and pins.

![Routed layout of the base revision after the ECO, run r25e: SRAMs, cell density, pins, the core_clk trunk and taps (magenta) and fabric_clk (orange)](runs/r25e_route.png)

## State

The layouts of both revisions are run r25's, built from synthesis by `make -j2 signoff` at
`a6c74e4`; the final revision's ECO and hand-off were run again at `d7db8d5` with the ECO's repairs
of clock tree detours and capacitance (run record "Run r25: the ranking's entries of a future
crossing"). Their hand-off views are committed under views/. Both revisions are signed off on them
in the project's folder: `SIGNOFF PASS segfind: 31 passed` (with `--record`) and `SIGNOFF PASS
segfind-final: 32 passed`, and both `--release` runs end SIGNOFF PASS with 32 passed. Two of our own
checks fail: utilization on both layouts and the clock tree's taps on the base (section Open items).
No release has been tagged from them.

Release 1.0 is commit `48b38c1`. It was not signed off: both revisions ended SIGNOFF OPEN on the
sustained-rate goal (run record "Run r16: both revisions from a clean checkout in one command"). The design has changed since, in the specification's
Both bins in one pass, in the fan-out's discard rule and in the ranking's rule for a crossing in the
future, and no later release has been made.

![Routed layout of the final revision after the ECO, run r25fe](runs/r25fe_route.png)

## Targets and results

Figures from the sign-off of run r25's layouts unless marked (own check, or the flow's estimate).

| Target | Required | Base revision (r25e) | Final revision (r25fe) |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | met: setup +0.277 ns at the slow corner (the ranking's insert register into its best register), TNS 0 | met: setup +0.120 ns (bx_now into bank 7's other-bin grant) |
| Hold | met at every corner | met: +0.028 ns at the fast corner (a scan hop in the ranking) | met: +0.030 ns (lane 0's segment word into the ranking's queue) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | electrical passes | passes |
| Clock tree | sign-off's clocks check; own check: taps within 100 ps, port registers within 300 ps of the mean | port skew 0.189 ns against 0.5, clock slew 120.4 ps against 150; 429 port registers within 300 ps; taps **101 ps** apart at the slow corner (own check fails) and 60 ps at the fast | port skew 0.216 ns, clock slew 95.6 ps; 427 port registers within 300 ps, taps within 55 ps and 28 ps |
| SRAM clock lead | about 1.0 ns | 0.797 to 0.975 ns (slow), 0.326 to 0.442 ns (fast), own check | 0.822 to 1.121 ns (slow), 0.358 to 0.509 ns (fast) |
| Port budgets, constraints | the specification's limits | sdc, constrained, exceptions pass | pass |
| Global route | no overflow | none; setup +0.05 ns by the flow's estimate | none after 21 extra iterations; -0.42 ns |
| Routing, antennas, DRC, LVS | clean | pass (the kit's main rules; extra rules and density not run, as the configuration sets for over 10,000 cells; SRAMs as black boxes) | pass |
| Static IR drop | 3% per rail | 0.20%, fed at 868 points standing for the chip's grid | 0.19% |
| Netlist against RTL | equal | rtl and equiv pass (6 of 35,727 compare points rest on 20,000 random cycles) | pass (5 of 36,174) |
| Frozen items | ECO: logic, ports, pins, outline; final: the base's ports, pins and outline | frozen passes | frozen passes against the base's r25e |
| Gate-level simulation | every run | 24 of 24 | 24 of 24 |
| Lanes | 2 to 4, nearest 31,000 cells | LANES = 2 (52,287 logic cells) | 53,078 logic cells (+1.5%) |
| Sustained rate | 12,000 cycles per 1,000 seeds (two lanes) | met: 11,648 (the workload run, both bins read in one pass) | met: 11,648 with the table zero, 11,402 with a table written; no worse than the base, as the revision's own goal asks |
| Utilization | 50% at the floorplan (cells over core less macros) | 56.7% and 74.0% with macros after the ECO (own check); **3 bins** of 50 um above 90% (own check fails) | 58.4% and 75.1%; **6 bins** above 90% and the south band west at 62.4% against 60% (own check fails) |
| Outline | 4:1 strip | core 3,865.92 x 967.68 um, die 3,886 x 990 um | the same |
| Power | not a target | 65.3 mW (sign-off's workload) | 67.1 mW |
| Testbench, coverage | every run; 90% of lines and branches | 16 of 16; 99.3% of lines, 99.2% of branches by the main bench alone | 16 of 16; 99.4%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 by the main bench alone | 30 of 30 and 20 of 20 by the main bench alone |
| Own checks | scan shift, four-state reset, TopMetal2, clock skew, utilization | all pass but utilization and the taps of the clock check | all pass but utilization |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 passed (`--record`) | SIGNOFF PASS, 32 passed |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 32 passed |

The core was set at 4:1 from 50% of the standard-cell area measured at the floorplan of run r06
(the plan, section Floorplan). The pin tables in the integration notes are written from the layout
and equal those of both run r25 layouts.

## Open items

Each has its row in `signoff/pending`.

- Utilization (`utilization`): our own check fails on both layouts of run r25. The base has 3 bins
  of 50 um above 90% of their free area (worst 98.3%, at the top edge over the segment pins), and
  the final revision 6 bins (worst 96.6%, the same bin) with the south band west at 62.4% against
  its 60%. It is our own check, and the sign-off passes with these layouts. The attempts so far and
  what is not yet tried are in the row.
- Clock tree taps (`clock_skew`): on the base's layout the eight core_clk taps differ by 101 ps at
  the slow corner, against the plan's 100 ps (60 ps at the fast corner; 98 ps on run r24's base).
  The tree above the taps is fixed and the ECO does not touch it, so the spread comes from its
  routed wires and the taps' loads. The final revision passes. No attempt has been made yet.

## Weaknesses

Found and not removed:

- The cell count is about 70% over the requirements' 31,000: 52,287 logic cells with two lanes in
  run r25, the fewest of the supported lane counts (run record "Run 01: first synthesis and the lane
  count").
- The model cannot give SEG_LATE or RANK_FULL across a step back of bx_id. It enters a segment when
  its seed is released, while the block counts the segments still in the lanes at the step as late,
  and it has no limit of 16 entries. The bx_step_back test therefore bounds SEG_LATE (4 to 68; 11 on
  this RTL) and holds RANK_FULL at 0 from its own inputs. With four lanes (run by hand, not in CI) it
  passes with SEG_LATE 4.
- A bench run with `+max_errors` still prints a counter check as matching after a mismatch. Only such
  debugging runs are affected; the sign-off's runs stop at the first error.
- The overload test gives 236 seeds issued in 3,054 cycles with two lanes, not the 300 that five
  steps a branch would give: with these pairs the model counts 6.21 passes a branch, because steps
  near the chamber's edge and at a bin straddle read more rows, so the lanes take about 244. The
  test's bound is 220 issued, and it fails if the model's count rises above 6.25.
- The model's fan-out takes a fixed latency from a hit to the head of an empty queue (seven core
  edges) and ignores the read stage's busy cycles and the queue's one pop a cycle. A seed at the
  boundary of SEED_MAX_AGE across a strobe could be judged differently by the model and the block.
  No run shows it.
- While the model was being aligned, a bench build whose model disagreed with the block ran the wrap
  test for 30 minutes without the bench's watchdog ending it, so a mismatch of that kind hangs a run
  instead of failing it, and only the sign-off's time limit ends it. The cause was not found.
- The bench's race and neighbour tests take seeds out of the model's queues by hand and rely on the
  model releasing seeds only at strobes. An early version of the overload test, with eight-layer
  tracks, read SEED_STALE 1 once; which seed it was was not found.
- `make bench-lanes4` builds with the kit's Verilog models of the SRAMs and the clock-gate cell, not
  the sign-off's. CI runs it. Its figure is 5.993 cycles a seed against the plan's 6.0.
- The kit's extraction rules are nominal only. The sign-off's maximum and minimum RC, which time the
  slow and fast corners and the slow and fast views, are the nominal capacitance times 1.12 and 0.88
  (the sign-off's own note).
- Repeatability was shown at earlier commits: the clock tree (run r19), global and detailed route
  (run r23) and the ECO round (run r21) wrote the same database twice. `make repeat` was not run on
  run r25's databases. The base's ECO was not run again with the ECO script of `d7db8d5`, whose new
  repairs find nothing on the base's routed database (checked with the sign-off's SPEF).
- The final revision's worst capacitance is 299.8 fF against 300 (a flow hold buffer in bank 3),
  below the ECO's new repair, which acts only on a pin over its limit.
- The rebuilt clock subtrees arrived up to 0.5 ns later than the builder's at the placement
  estimate in run r16. The sign-off passes with them. This was not measured again after run r22
  regrouped the word subtrees.
- Release 1.0 could not be rebuilt from its commit with certainty: a clean checkout of `48b38c1`
  built the base as release 1.0 did, and stopped in the final revision's second ECO round
  (RSZ-0074, a saved global route that missed a pin). Its layout is not repeated here.

## Mutant survivors

The default draw is caught in full in both revisions by the main bench alone (30 of 30, and 20 of
20 in control logic; sign-off of run r25). The second draw (`--seed 2`, run on this RTL and bench
with `--only lock,design,bench,mutants`) leaves survivors in both, above the bars of 26 of 30 and 14
of 20. The main run list is full, so `+test=ranking_drops` and a second ranking run are in the
`[[extra_bench]]` table of both sign-off configurations, where they count for coverage and mutants
but not at a release.

| Revision, draw | Mutants (all, control) |
|---|---|
| base, default | 30 of 30, 20 of 20 |
| final, default | 30 of 30, 20 of 20 |
| base, `--seed 2` | 28 of 30, 18 of 20 |
| final, `--seed 2` | 27 of 30, 18 of 20 |

| Mutant of the second draw | Revisions | Why no test catches it |
|---|---|---|
| fit_lane.sv:330 (final 345), `!found_read` stuck at 0 | both | (1) |
| fit_lane.sv:358 (final 373) and fanout.sv:136, lost resets | both | (2) |
| sram_1p_256x32.sv:16, `!write` stuck at 1 | both | (3) |
| clock_gate.sv:9, VEL_OFFSET[9] gate clock inverted | final | (4) |

1. A branch whose own word fails the cut while the other bin holds a hit is read again alone and cut
   one pass later. BRANCH_CUT is the same and nothing is sent. The finish time is not specified
   (interface note, Both bins in one pass).
2. Flags that the reset stages ahead of them flush within three cycles. Every core reset lasts at
   least 24 core cycles (interface note, Clocks and resets), and the stages after them are reset.
   Reasoned from the RTL and the note; no hand mutation was run.
3. During a gain-table write the macro also returns the written word, which reaches `ahb_hrdata`
   only in the write's last cycle. The note defines read data only for reads (Register interface).
4. The entry takes its write half a core cycle earlier, all eight bits together. The note lets a
   write take effect in any core cycle of its transfer (Velocity offsets).

These survivors have no better test yet: each change is one that the interface note allows, so a
test that caught it would check something the specification leaves open.

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts (in `$FLOW_HOME`) with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout (with `$PYTHON_EXE` holding its Python
module) and the IHP SG13G2 kit (in `$PDK_ROOT`). Only SIGNOFF PASS from `signoff` is a sign-off.
Where `signoff` cannot judge an item, the row in `signoff/pending` starts with `tool:` and names
the own check that stands in; there is none at present.

| Command | Does |
|---|---|
| `make test` | the testbench through `signoff run signoff/segfind.toml --only lock,design,bench` |
| `make bench-lanes4` | the fan-out's overload test with the RTL's LANES at 4, outside the sign-off (the bench may not override parameters) |
| `make place` | synthesis, floorplan, scan insertion, grid and placement into `build/segfind` |
| `make early` | `signoff --early` on the placed database |
| `make check-floorplan`, `make check-scan` | floorplan and scan chain checks on the placed database |
| `make final` | the flow to the routed database and GDS (flow variant `base`) |
| `make eco` | the sign-off's extraction of the base run, then the ECO on the routed database (`flow/eco.tcl`), its final report and GDS (flow variant `eco`, the layout that is signed off) |
| `make handoff` | the sign-off's corner extraction of the ECO layout, then the hand-off views in `build/handoff`: GDS, netlist, SPEF, abstract LEF, Liberty for the slow, typical and fast corners, resolved SDC of each mode; the LEF, Liberty and SDC files name the command on their first line |
| `make views`, `make final-views` | copy the abstract, Liberty and mode SDCs of either revision under `views/`, where the sign-off compares them with a rebuild |
| `make repeat STAGE=cts` (or `place`, `grt`, `route`) | the stage twice from its saved input database in two work areas, failing unless both write the same database |
| `make checks`, `make final-checks` | our own checks on the base's or the final revision's final layout: scan shift, four-state reset, TopMetal2, clock skew at both corners, utilization |
| `make -j2 signoff` | both revisions from sources to GDS, ECO and hand-off side by side, the whole `signoff` run, own checks and `signoff run --release` of each; a revision goes on when the other fails; a line per step in `build/signoff-status`, and it fails if any step did |
| `make power-sources` | writes the feed points of the IR check from the floorplan |
| `make pin-tables` | writes the pin tables of the integration notes from the final layout, and fails on an unplaced, off-edge or overlapping pin |
| `make final-src` | the final revision's sources in `build/final/src`: rtl/, model/ and tb/ with `eco/final_*.patch` applied |
| `make final-place`, `final-cts`, `final-route`, `final-finish` | the final revision through the same flow scripts (flow variant `final`, `DESIGN_JSON=eco/design_final.json`) |
| `make final-eco`, `make final-signoff` | the final revision's ECO (variant `final_eco`, its layout) and its whole sign-off run (`signoff/segfind_final.toml`) |
| `make final-handoff` | the final revision's hand-off views in `build/handoff-final` |
| `make image STAGE=6_final PNG=...` | a layout picture |
| `bash .ci/run` | what CI runs |

The test command is `bash .ci/run`.

A second ECO round from the first round's output, `make eco2` and `make final-eco2` (variants `eco2`
and `final_eco2`), stays in the tree outside `make signoff` and CI. The layouts of run r25 do not use
it. It last made a signed layout in run r16 at `4fd57a7` (the final revision of release 1.0), and
runs at that commit.

Our SDC sets no slew limit on clock paths, so no clock slew script of our own is needed; the
sign-off reads the clock-pin slew itself.

## Documents

- doc/plan.rst: the block plan, with the derivation of the main sizes and margins.
- doc/interface.rst: the segment finder interface note: ports, registers and behaviour, the
  specification the testbench is written from.
- doc/design_review.rst: the review findings and what covers them.
- doc/integration.rst: the integration notes: what the chip provides and gets back, the views, and
  the pin tables written from the layout by scripts/pin_tables.tcl.
- eco/: the final revision's RTL, model and testbench changes as patches, its design description
  and the make fragment that applies them.
- runs/: the run table (runs.rst), the records of the runs that decided something, with sign-off
  excerpts and layout pictures. runs/signoff.csv is written by `--record` runs and holds the figures
  that the sign-off's record check compares each later run with.
