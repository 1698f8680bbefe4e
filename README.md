# Quercus-SF segment finder

`segfind` is the drift-tube segment finder of the barrel-muon on-chamber trigger ASIC, in IHP
SG13G2 at 120 MHz. It takes one hit word per layer per core cycle from the TDC collector for the
eight layers of both phi superlayers, keeps the hits in eight two-port hit banks, pairs hits of
adjacent layers into seeds, fits four laterality branches of every seed across all eight layers in
12-stage recursive least-squares fit lanes, and sends the best two segments of every bunch
crossing to the link block. An AHB-Lite slave on the 40 MHz slow-control clock holds the
configuration, the gain tables and the counters. The block is flat, about 50,000 logic cells and
12 SRAM macros in a 4:1 strip.

![Routed layout of the base revision after the ECO, run r13e: SRAMs, cell density, pins, the core_clk trunk and taps (magenta) and fabric_clk (orange)](runs/r13e_route.png)

The design is **not signed off**, and release 1.0 is not made. Both revisions were built from a
clean checkout (run r13, runs/r13_clean_checkout.rst). The run did not go through as one `make
signoff`. The final revision's global placement did not end at the base's settings and was stopped,
so the final's placement density was raised. The steps after that ran one by one from later commits,
in which the base's flow inputs did not change.

The base revision (run r13e: flow at `700bdcd`, ECO and sign-off at `2168547`) ended
`SIGNOFF OPEN segfind (not signed off): 30 passed; open: goals`. Setup (+0.334 ns at the slow
corner), hold (+0.0085 ns at the fast corner), clocks, electrical, DRC, LVS, antennas, IR drop and
the record check against r09e pass. The throughput goal stays open at 12,337 against 12,000 cycles
per 1,000 seeds after three attempts (runs/r14_rate_trials.rst). Our own checks pass except
utilization, with 46 dense bins. Its `--release` run ended `SIGNOFF FAIL ... failed: goals`, since
nothing may be open at a release. The excerpt is in runs/r13e_signoff.txt.

![Routed layout of the final revision after the ECO, run r13fe](runs/r13fe_route.png)

The final revision (run r13fe: flow at `6f511aa`, ECO and sign-off at `2168547`, RTL of the base
with eco/final_rtl.patch) lies in the base's outline with the base's pins: the frozen check against
r13e passes (ports, pins, outline). It ended `SIGNOFF FAIL segfind-final (not signed off): 28
passed; failed: slack; open: goals`. Setup passes (+0.302 ns at the slow corner), and so do clocks,
DRC, LVS, antennas, IR drop, bench, coverage and mutants. Hold missed by 0.054 ns at the fast corner
on two scan hops into SCD pins, which the ECO's hold repair read as met and left. A second ECO round
(r13fe2, `make final-eco2`) put a delay cell in front of each, and a sign-off run of the timing,
clock, electrical, frozen and antenna checks on it passes all of them (hold +0.024 ns fast, setup
+0.294 ns). Its whole sign-off run ended `SIGNOFF OPEN segfind-final (not signed off): 30 passed; open:
goals` (runs/r13fe2_signoff.txt). Its sustained rate equals the base's (12,337, and 12,182 with a table
written), which meets the revision's own goal but not the locked 12,000. Own checks pass on r13fe
except utilization, with 124 dense bins: its placement density had to be raised to 0.84 for global
placement to end (run r12), which packs the cells tighter. Both `--release` runs are in
runs/r13_clean_checkout.rst.

`make handoff` and `make final-handoff` wrote the views of both revisions from r13e and r13fe (not
committed). The pin tables written from both final layouts are identical (doc/integration.rst).

## Outline and freeze

The core is 3,865.92 x 967.68 um and the die 3,886 x 990 um. The core was set at 4:1 from 50% of
the standard-cell area measured at the floorplan, 1,119,282 um2 in 63,324 cells with scan flops
and ties (run r06), which gives 49.9% by the plan's definition (cells over core less macros) and
69.9% with the macros counted. The derivation is in the plan, section Floorplan. The outline is
kept for the final revision. The RTL was frozen at `6ef1346` and changed once since, at `4848b59`,
for the throughput goal (the retry rule and the early branch end of the interface note, reviewed in
doc/design_review.rst, Third review).

## Targets and results

Figures from the sign-off unless marked, from the clean-checkout run r13: the base revision's r13e
(flow at `700bdcd`, ECO and sign-off at `2168547`) and the final revision's r13fe (flow at `6f511aa`,
ECO and sign-off at `2168547`).

| Target | Required | Base revision | Final revision |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | met: setup +0.334 ns at the slow corner (worst the bridge's read data into the AHB slave), TNS 0 | met: setup +0.302 ns, TNS 0 |
| Hold | met at every corner | met (worst +0.0085 ns, fast corner) | r13fe **missed**: -0.054 ns (fast), -0.012 ns (typical) on 2 endpoints; met in r13fe2 (+0.024 ns fast) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met | met |
| Clock tree | taps within 100 ps, port registers within 300 ps of the mean; sign-off's clocks check | taps within 91 ps (slow) and 53 ps (fast); 428 port registers within 300 ps (own check); port skew 0.152 ns against 0.5, clock slew 116.8 ps against 150 | taps within 54 ps (slow) and 36 ps (fast); 428 port registers within 300 ps; port skew 0.187 ns, clock slew 92.7 ps |
| SRAM clock lead | about 1.0 ns | 0.760 to 0.943 ns (slow), 0.331 to 0.446 ns (fast), own check | 0.710 to 1.014 ns (slow), 0.292 to 0.455 ns (fast) |
| Port budgets, constraints | locked limits | sdc, constrained, exceptions pass | pass |
| Global route | no overflow | none, setup +0.111 ns by the flow | none, setup +0.163 ns by the flow |
| Routing, antennas, DRC, LVS | clean | pass (the kit's main rules; extra rules and density not run, as the configuration sets for over 10,000 cells; SRAMs as black boxes) | pass |
| Static IR drop | 3% per rail | 0.15%, fed at 868 points standing for the chip's grid | 0.18% |
| Netlist against RTL | equal | rtl and equiv pass (6 of 34,914 compare points rest on 20,000 random cycles) | pass |
| Frozen items | ECO: logic, ports, pins, outline; final: the base's ports, pins and outline | frozen passes | frozen passes against r13e |
| Gate-level simulation | every run | 24 of 24 | 24 of 24 |
| Lanes | 2 to 4, nearest 31,000 cells | LANES = 2 (50,280 logic cells) | 51,065 logic cells (+1.6%) |
| Sustained rate | 12,000 cycles per 1,000 seeds (two lanes) | **missed**: 12,337 (12,319 to 12,362 over bench seeds 1 to 5), listed | **missed**: 12,337 with the table zero, 12,182 with a table written; equal to the base as the revision's own goal asks |
| Utilization | 50% at the floorplan (cells over core less macros) | 49.9% at the floorplan (r06); 55.2% and 73.1% after the ECO; **46 bins** of 50 um above 90% (own check fails) | 55.6% and 73.4%; **124 bins** above 90% |
| Outline | 4:1 strip | core 3,865.92 x 967.68 um, die 3,886 x 990 um | the same |
| Testbench, coverage | every run; 90% of lines and branches | 16 of 16; 99.3% of lines, 99.2% of branches | 16 of 16; 99.3%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20; the second draw (`--seed 2`, at `da36ef4`) 28 of 30 and 18 of 20, its 4 survivors not observable by the specification | 30 of 30 and 20 of 20 |
| Own checks | scan shift, four-state reset, TopMetal2, clock skew, utilization | all pass but utilization | all pass but utilization |
| Sign-off verdict | SIGNOFF PASS | OPEN, 30 passed; open: goals | r13fe FAIL, 28 passed; failed: slack; open: goals. r13fe2 OPEN, 30 passed; open: goals |

## Closed and open

Closed: specification and plan with their derivations, reference model, full RTL, self-checking
testbench, per-mode constraints, the flow from synthesis to GDS with our own floorplan, macro, pin,
grid, scan, clock tree and tie placement scripts, the ECO on the routed database, the hand-off
views of both revisions (r13e, r13fe), the outline, coverage and mutants in CI, and our own checks
(scan shift, four-state reset, utilization and density, clock skew, TopMetal2), each shown failing
on a bad input. For the base revision, everything the sign-off judges passes but the throughput
goal, and it repeats from a clean checkout (r13e against r09e: record check 16 of 16).

Open, each with its figure in `signoff/pending`:

- The sustained rate misses the two-lane target by 3% in both revisions. Three attempts are
  recorded (the retry rule and the early branch end in the design, eight RTL trials in
  runs/r14_rate_trials.rst). Reading the other time bin through the bank's write port reaches
  11,480 to 11,690 in simulation but needs a specification change, bench changes, a review and
  both layouts again.
- Dense bins: 46 in the base and 124 in the final revision after the ECO. Global placement never
  reaches its overflow goal on this floorplan and ends only through the placer's divergence check
  (runs/r12_global_placement.rst); the cause was not found, and the final's denser target adds bins.
- The final revision's hold missed in r13fe and is met in r13fe2, whose whole run leaves only the
  goal open. The hand-off views and the release run are still r13fe's.
- The cell count is 60% over the estimate (runs/r01_synthesis.rst).
- The rebuilt clock subtrees arrive up to 0.5 ns later than the builder's at the placement
  estimate. The sign-off passes with them, but the skew they add inside the ranking was not
  studied further.

Release 1.0 is not made: both `--release` runs fail on the open items.

## Mutant survivors

The ranking's drop rules have their own bench run, `+test=ranking_drops`, in the `[[extra_bench]]`
table of both sign-off configurations because the main run list is full. It strobes a crossing's
send point a second time once its late candidates are in and expects nothing to be sent, fills the
sixteen table entries in turn with eight equal candidates each and checks RANK_OVERFLOW, and fills
the lane queues by sending fifteen crossings in consecutive cycles while both lanes deliver 24 equal
segments, checking that RANK_FULL and RANK_OVERFLOW account for every segment. The lanes' latency
is not specified, so the run sweeps the start of those sends over twelve rounds, and three of them
drop segments. It catches the second draw's ranking.sv:68 and ranking.sv:262. The draw's other four
survivors have no effect that the specification makes observable: two lost resets of pipeline flags
that any core reset of 24 cycles flushes, a gain-table read during a write that shows only on
`ahb_hrdata` in the write's last cycle (not defined for writes), and the fan-out's same-address
check in bank 1, whose order against a hit write in the same cycle the specification leaves open.
The extra run counts only under coverage and mutants; `--only lock,design,bench` does not run it.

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
| `make handoff` | the hand-off views in `build/handoff`: GDS, netlist, SPEF, abstract LEF, Liberty for the slow, typical and fast corners, resolved SDC of each mode |
| `make checks`, `make final-checks` | our own checks on the base's or the final revision's final layout: scan shift, four-state reset, TopMetal2, clock skew at both corners, utilization |
| `make -j2 signoff` | both revisions from sources to GDS and ECO side by side, the whole `signoff` run and own checks of each, then `signoff run --release` of each; a line per step from `build/signoff-status`, and it fails if any step did |
| `make power-sources` | writes the feed points of the IR check from the floorplan |
| `make pin-tables` | writes the pin tables of doc/integration.rst from the final layout, and fails on an unplaced, off-edge or overlapping pin |
| `make final-src` | the final revision's sources in `build/final/src`: rtl/, model/ and tb/ with `eco/final_*.patch` applied |
| `make final-place`, `final-cts`, `final-route`, `final-finish` | the final revision through the same flow scripts (flow variant `final`, `DESIGN_JSON=eco/design_final.json`) |
| `make final-eco`, `make final-eco2`, `make final-signoff` | the final revision's ECO (variant `final_eco`), its second round with a delay cell in front of each pin of flow/final_hold_pins.txt (variant `final_eco2`, the final revision's layout), and its whole sign-off run (`signoff/segfind_final.toml`) |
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
