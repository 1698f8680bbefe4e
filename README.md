# Quercus-SF segment finder

`segfind` is the drift-tube segment finder of the barrel-muon on-chamber trigger ASIC, in IHP
SG13G2 at 120 MHz. It takes one hit word per layer per core cycle from the TDC collector for the
eight layers of both phi superlayers, keeps the hits in eight two-port hit banks, pairs hits of
adjacent layers into seeds, fits four laterality branches of every seed across all eight layers in
12-stage recursive least-squares fit lanes, and sends the best two segments of every bunch
crossing to the link block. An AHB-Lite slave on the 40 MHz slow-control clock holds the
configuration, the gain tables and the counters. The block is flat, about 50,000 logic cells and
12 SRAM macros in a 4:1 strip.

![Routed layout after the ECO, run r09e: SRAMs, cell density, pins, the core_clk trunk and taps (magenta) and fabric_clk (orange)](runs/r09e_route.png)

The design is **not signed off**. The latest layout of the base revision (run r09e: placement to
routing with the flow at commit `cb7f022` from r08's synthesis and floorplan, RTL of `4848b59`, then
the ECO on the routed database at `449add1`) has been through the whole `signoff` run with
`--record`, which ended
`SIGNOFF FAIL segfind (not signed off): 27 passed; failed: slack, clocks; open: goals`.
slack and clocks failed only because their pending rows had nothing left under them: setup
(+0.258 ns at the slow corner), hold (+0.008 ns at the fast corner), slew, capacitance and fanout
pass at every corner and mode, and so do port skew and clock slew (124.7 ps at the typical corner
against 150). The two rows have since been removed, and `signoff run --only lock,slack,clocks,goals`
on the same layout then passed slack (30 of 30) and clocks (16 of 16); goals cannot be judged with
`--only` (runs/r09_lanes_and_clock_tree.rst). What stays open is the
throughput goal, 3% over (12,337 against 12,000 cycles per 1,000 seeds), and our own utilization
check (48 dense bins). Both are listed in `signoff/pending`. The run is recorded in
runs/r09_lanes_and_clock_tree.rst and the report excerpt in runs/r09e_signoff.txt.

The final revision (velocity offsets, doc/interface.rst section Velocity offsets) is specified,
reviewed (doc/design_review.rst, Final revision review), patched in `eco/` and passes lock, design,
bench, coverage and mutants in `signoff/segfind_final.toml`. Its first layout (run r09f, RTL patch of
`e5a2ba4`) is routed with no overflow and no DRC violation in the base's outline and pins, setup
+0.23 ns by the flow's own extraction, and has not been through the ECO or the sign-off. The ID
change of `11811c0` came after it, so the final revision is to be laid out again before its
sign-off. `make handoff` wrote the base revision's views from r09e (not committed); the final
revision has none yet.

## Outline and freeze

The core is 3,865.92 x 967.68 um and the die 3,886 x 990 um. The core was set at 4:1 from 50% of
the standard-cell area measured at the floorplan, 1,119,282 um2 in 63,324 cells with scan flops
and ties (run r06), which gives 49.9% by the plan's definition (cells over core less macros) and
69.9% with the macros counted. The derivation is in the plan, section Floorplan. The outline is
kept for the final revision. The RTL was frozen at `6ef1346` and changed once since, at `4848b59`,
for the throughput goal (the retry rule and the early branch end of the interface note, reviewed in
doc/design_review.rst, Third review).

## Targets and results

Figures from the sign-off unless marked; r09e is the layout at commit `449add1` (flow at
`cb7f022`, RTL at `4848b59`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | met: setup +0.258 ns at the slow corner (worst a quasi-static setting register into a seed finder), TNS 0 | r09e, `449add1` |
| Hold | met at every corner | met (worst +0.008 ns, fast corner) | r09e, `449add1` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; SRAM read outputs drive at most 9.9 fF against 64 fF | r09e, `449add1` |
| Clock tree | taps within 100 ps, port registers within 300 ps of the mean; sign-off's clocks check | taps within 93 ps (slow) and 54 ps (fast); 428 port registers within 300 ps (own check); sign-off's port skew 0.154 ns against 0.5, clock slew 124.7 ps against 150 at the typical corner | r09e, `449add1` |
| SRAM clock lead | about 1.0 ns | 0.759 to 0.952 ns (slow), 0.330 to 0.452 ns (fast), own check | r09e, `449add1` |
| Port budgets, constraints | locked limits | sdc, constrained, exceptions pass | r09e, `449add1` |
| Global route | no overflow | none, without any congestion allowance; setup +0.12 ns by the flow | r09, `cb7f022` |
| Routing, DRC of the router | clean | routing passes | r09e, `449add1` |
| Antennas | clean | passes | r09e, `449add1` |
| DRC | clean | the kit's main rules pass (590 rules; extra rules and density not run, as the configuration sets for over 10,000 cells) | r09e, `449add1` |
| LVS | clean | passes (SRAMs as black boxes) | r09e, `449add1` |
| Static IR drop | 3% per rail | 0.15% on VDD and VSS, fed at 868 points standing for the chip's grid | r09e, `449add1` |
| Netlist against RTL | equal | rtl and equiv pass (6 of 10,536 rtl register next states by 64 random runs of 20,000 cycles) | r09e, `449add1` |
| ECO frozen items | logic, ports, pins, outline kept | frozen passes | r09e, `449add1` |
| Gate-level simulation | every run | 24 of 24 | r09e, `449add1` |
| Lanes | 2 to 4, nearest 31,000 cells | LANES = 2 (50,042 logic cells; 56,700 with three) | r01, `34859a3` |
| Sustained rate | 12,000 cycles per 1,000 seeds (two lanes) | 12,337 (12,319 to 12,362 over bench seeds 1 to 5), saturating workload | sign-off run of r08e, test=workload, `99f6dcd` |
| Utilization at the floorplan | 50% (cells over core less macros) | 49.9% (69.9% with macros) at the floorplan (r06); 55.2% and 73.1% after the ECO, 48 bins of 50 um above 90% (own check fails) | r06, `6cf7821`; r09e, `449add1` |
| Outline | 4:1 strip | core 3,865.92 x 967.68 um, die 3,886 x 990 um | r06, `9f10124` |
| Testbench | every run passes | 16 of 16 bench items | r09e, `449add1` |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.2% of branches | r09e, `449add1` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 in the default draw; a second draw (`--seed 2`) catches 28 of 30 and 18 of 20, and none of its 4 survivors has an effect that the specification makes observable | r09e, `449add1`; seed 2 at `da36ef4` |
| Own checks | scan shift, four-state reset, TopMetal2, clock skew, utilization | all pass on the final layout but utilization | r09e, `449add1` |

## Closed and open

Closed: specification and plan with their derivations, reference model, full RTL, self-checking
testbench, per-mode constraints, the flow from synthesis to GDS with our own floorplan, macro,
pin, grid, scan, clock tree and tie placement scripts, the ECO on the routed database, the
hand-off views of the base revision (r09e), the outline, coverage and mutants in CI, and our own checks (scan shift,
four-state reset, utilization and density, clock skew, TopMetal2), each shown failing on a bad
input.

Closed in r09e: setup and hold at every corner (the lane boxes below their gain tables), clock slew
at the typical corner (gated subtrees rebuilt from compact groups of flops, clock drivers sized by
slew), port skew.

Open, each with its figure in `signoff/pending`: the sustained rate, which misses the two-lane
target by 3% in the saturating workload (refused reads between the lanes and retries at bin and
cell edges); 48 dense bins after the ECO, most over the ranking, where the rebuilt clock subtrees
added 1,557 buffers; the cell count, 60% over the estimate (runs/r01_synthesis.rst). The rebuilt clock subtrees arrive up to 0.5 ns
later than the builder's at the placement estimate; the sign-off passes with them, but the skew
they add inside the ranking was not studied further.

Final revision: specified, reviewed, bench, coverage and mutants pass; its layout was routed once
(r09f) and is not signed off; no ECO, sign-off run or hand-off views yet. Release 1.0 is not made.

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
| `make final-eco`, `make final-signoff` | the final revision's ECO (variant `final_eco`) and its whole sign-off run (`signoff/segfind_final.toml`) |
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
  written by `signoff run signoff/segfind.toml --record` (run r09e) and holds the figures that the
  sign-off's record check compares each later run with.
