# Quercus-SF segment finder

`segfind` is the drift-tube segment finder of the barrel-muon on-chamber trigger ASIC, in IHP
SG13G2 at 120 MHz. It takes one hit word per layer per core cycle from the TDC collector for the
eight layers of both phi superlayers, keeps the hits in eight two-port hit banks, pairs hits of
adjacent layers into seeds, fits four laterality branches of every seed across all eight layers in
12-stage recursive least-squares fit lanes, and sends the best two segments of every bunch
crossing to the link block. An AHB-Lite slave on the 40 MHz slow-control clock holds the
configuration, the gain tables and the counters. The block is flat, about 50,000 logic cells and
12 SRAM macros in a 4:1 strip.

![Routed layout after the ECO, run r08e: SRAMs, cell density, pins, core_clk tree (magenta) and fabric_clk (orange)](runs/r08e_route.png)

The design is **not signed off**. The latest layout (run r08e: the whole flow at commit `0030b8e`
with the RTL of `4848b59`, then the ECO on the routed database at commit `1c187e2`) has been through
the whole `signoff` run with `--record`, which ended
`SIGNOFF FAIL segfind (not signed off): 26 passed; failed: electrical; open: slack, clocks, goals`.
electrical failed only because its pending row had nothing left under it (the SRAM outputs now pass),
and the row has since been removed. Setup misses by 1.190 ns at the slow corner on 14 endpoints in
fit lane 1, whose gain-table multiply runs round gain table 1; the clocks check fails on clock slew
at the typical corner on the ranking's gated word clocks; the throughput goal is missed by 3%.
Every known miss is listed in `signoff/pending` with its figure; the run is recorded in
runs/r08_new_rtl_and_flow.rst (trials in runs/r08_trials.rst) and the report excerpt in
runs/r08e_signoff.txt.

## Outline and freeze

The core is 3,865.92 x 967.68 um and the die 3,886 x 990 um. The core was set at 4:1 from 50% of
the standard-cell area measured at the floorplan, 1,119,282 um2 in 63,324 cells with scan flops
and ties (run r06), which gives 49.9% by the plan's definition (cells over core less macros) and
69.9% with the macros counted. The derivation is in the plan, section Floorplan. The outline is
kept for the final revision. The RTL was frozen at `6ef1346` and changed once since, at `4848b59`,
for the throughput goal (the retry rule and the early branch end of the interface note, reviewed in
doc/design_review.rst, Third review).

## Targets and results

Figures from the sign-off unless marked; r08e is the layout at commit `1c187e2` (flow at
`0030b8e`, RTL at `4848b59`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | setup -1.190 ns at the slow corner, 14 of 21,329 endpoints (-8.922 ns in all), fit lane 1's gain multiply | r08e, `1c187e2` |
| Hold | met at every corner | met (worst +0.018 ns) | r08e, `1c187e2` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; SRAM read outputs drive 11 to 14 fF (flow) against 64 fF | r08e, `1c187e2` |
| Clock tree | taps within 100 ps, port registers within 300 ps of the mean; sign-off's clocks check | taps within 63 ps (slow) and 46 ps (fast); 429 port registers within 300 ps (own check); clocks check passes port skew and fails on clock slew at the typical corner (330 ps against 150, 61 pins of the ranking's gated word clocks) | r08e, `1c187e2` |
| SRAM clock lead | about 1.0 ns | 0.83 to 1.20 ns (slow), 0.36 to 0.53 ns (fast), own check | r08e, `1c187e2` |
| Port budgets, constraints | locked limits | sdc, constrained, exceptions pass | r08e, `1c187e2` |
| Global route | no overflow | none, without any congestion allowance | r08, `0030b8e` |
| Routing, DRC of the router | clean | routing passes | r08e, `1c187e2` |
| Antennas | clean | passes | r08e, `1c187e2` |
| DRC | clean | the kit's main rules pass (extra rules and density not run, as the configuration sets for over 10,000 cells) | r08e, `1c187e2` |
| LVS | clean | passes (SRAMs as black boxes) | r08e, `1c187e2` |
| Static IR drop | 3% per rail | passes, fed at 868 points standing for the chip's grid | r08e, `1c187e2` |
| Netlist against RTL | equal | rtl and equiv pass (6 of 34,914 rtl points by random cycles) | r08e, `1c187e2` |
| ECO frozen items | logic, ports, pins, outline kept | frozen passes | r08e, `1c187e2` |
| Gate-level simulation | every run | 24 of 24 | r08e, `1c187e2` |
| Lanes | 2 to 4, nearest 31,000 cells | LANES = 2 (50,042 logic cells; 56,700 with three) | r01, `34859a3` |
| Sustained rate | 12,000 cycles per 1,000 seeds (two lanes) | 12,337 (12,319 to 12,362 over bench seeds 1 to 5), saturating workload | sign-off run of r08e, test=workload, `99f6dcd` |
| Utilization at the floorplan | 50% (cells over core less macros) | 49.9% (69.9% with macros) at the floorplan (r06); 55.5% and 73.3% after the ECO, 57 bins of 50 um above 90% (own check fails) | r06, `6cf7821`; r08e, `1c187e2` |
| Outline | 4:1 strip | core 3,865.92 x 967.68 um, die 3,886 x 990 um | r06, `9f10124` |
| Testbench | every run passes | 16 of 16 bench items | r08e, `1c187e2` |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | r08e, `1c187e2` |
| Mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items); the default draw is caught in full, a second draw (`--seed 2`) leaves 6 survivors, 4 of them with no effect the specification makes observable | r08e, `1c187e2`; `99f6dcd` |
| Own checks | scan shift, four-state reset, TopMetal2, clock skew, utilization | all pass on the final layout but utilization | r08e, `1c187e2` |

## Closed and open

Closed: specification and plan with their derivations, reference model, full RTL, self-checking
testbench, per-mode constraints, the flow from synthesis to GDS with our own floorplan, macro,
pin, grid, scan, clock tree and tie placement scripts, the ECO on the routed database, the
hand-off views, the outline, coverage and mutants in CI, and our own checks (scan shift,
four-state reset, utilization and density, clock skew, TopMetal2), each shown failing on a bad
input.

Open, each with its figure in `signoff/pending`: setup (-1.190 ns, fit lane 1's gain multiply,
whose lane region let cells over gain table 1 that legalisation then split round it); clock slew at
the typical corner on the ranking's gated word clocks; 57 dense bins after the ECO; the sustained
rate, which misses the two-lane target by 3% in the saturating workload; the cell count, 60% over the
estimate (runs/r01_synthesis.rst). The ECO's repair trusts estimates on the nets that it reroutes:
in r08e it met setup by its estimates and lost it in rerouting (runs/r08_new_rtl_and_flow.rst). Two
survivors of the second mutant draw have no test yet: a ranking queue that fills (ranking.sv:68),
which the bench cannot fill from the ports, and the allocation of late candidates (ranking.sv:262),
which the old workload caught and the saturating one does not.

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
| `make checks` | our own checks on the final layout: scan shift, four-state reset, TopMetal2, clock skew at both corners, utilization |
| `make signoff` | the flow to GDS, the ECO, the whole `signoff` run and `make checks` |
| `make power-sources` | writes the feed points of the IR check from the floorplan |
| `make image STAGE=6_final PNG=...` | a layout picture |
| `bash .ci/run` | what CI runs |

The test command is `bash .ci/run`.

Our SDC sets no slew limit on clock paths, so no clock slew script of our own is needed; sign-off
reads the clock-pin slew itself.

## Documents

- doc/plan.rst: the plan, with the derivation of the main sizes and margins.
- doc/interface.rst: ports, registers and behaviour, the specification the testbench is written from.
- doc/design_review.rst: the review findings and what covers them.
- doc/integration.rst: what the chip provides and gets back.
- runs/: the run table and the records of the runs that decided something. runs/signoff.csv is
  written by `signoff run signoff/segfind.toml --record` (run r08e) and holds the figures that the
  sign-off's record check compares each later run with.
