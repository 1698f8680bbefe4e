# Quercus-SF segment finder

`segfind` is the drift-tube segment finder of the barrel-muon on-chamber trigger ASIC, in IHP
SG13G2 at 120 MHz. It takes one hit word per layer per core cycle from the TDC collector for the
eight layers of both phi superlayers, keeps the hits in eight two-port hit banks, pairs hits of
adjacent layers into seeds, fits four laterality branches of every seed across all eight layers in
12-stage recursive least-squares fit lanes, and sends the best two segments of every bunch
crossing to the link block. An AHB-Lite slave on the 40 MHz slow-control clock holds the
configuration, the gain tables and the counters. The block is flat, about 50,000 logic cells and
12 SRAM macros in a 4:1 strip.

![Routed layout after the ECO, run r07e](runs/r07e_route.png)

The design is **not signed off**. The latest layout (run r07e: the whole flow at commit
`10496fb`, then the ECO on the routed database at commit `f62de5c`) has been through the whole
`signoff` run twice. The second run, with `--record`, ended
`SIGNOFF OPEN segfind (not signed off): 26 passed; open: slack, clocks, electrical, goals`:
setup misses by 0.151 ns at the slow corner on 22 endpoints, three SRAM read outputs are over
their capacitance limit, the clocks check fails on one late port register and on clock slew at
the typical corner, and the throughput goal is missed. The first run's FAIL had in addition two
pending rows with nothing left under them (rtl, antenna) and no record of figures. Every known
miss is listed in `signoff/pending` with its figure; the runs are recorded in
runs/r07_names_and_eco.rst and the report excerpts in runs/r07e_signoff.txt.

## Outline and freeze

The core is 3,865.92 x 967.68 um and the die 3,886 x 990 um. The core was set at 4:1 from 50% of
the standard-cell area measured at the floorplan, 1,119,282 um2 in 63,324 cells with scan flops
and ties (run r06), which gives 49.9% by the plan's definition (cells over core less macros) and
69.9% with the macros counted. The derivation is in the plan, section Floorplan. The outline is
kept for the final revision. The RTL is ready to freeze at commit `6ef1346`; it has not changed
since `29d3278`.

## Targets and results

Figures from the sign-off unless marked; r07e is the layout at commit `f62de5c` (flow at
`10496fb`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | setup -0.151 ns at the slow corner, 22 of 21,265 endpoints (-1.006 ns in all), worst an SRAM read | r07e, `f62de5c` |
| Hold | met at every corner | met (worst +0.013 ns) | r07e, `f62de5c` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | slew and fanout met; 3 SRAM read outputs at 98 to 99 fF against their 64 fF | r07e, `f62de5c` |
| Clock tree | taps within 100 ps, port registers within 300 ps of the mean; sign-off's clocks check | taps within 43 ps (slow) and 22 ps (fast); 2 of 427 port registers over 300 ps (worst +592 ps, own check); clocks check fails on port skew (0.635 ns against 0.5) and on clock slew at the typical corner (214 ps against 150, 42 pins); r06's tree passed it | r07e, `f62de5c` |
| SRAM clock lead | about 1.0 ns | 0.77 to 0.97 ns (slow), 0.32 to 0.44 ns (fast), own check | r07e, `f62de5c` |
| Port budgets, constraints | locked limits | sdc, constrained, exceptions pass | r07e, `f62de5c` |
| Global route | no overflow | one on Metal5, routed clean | r07, `10496fb` |
| Routing, DRC of the router | clean | routing passes | r07e, `f62de5c` |
| Antennas | clean | passes | r07e, `f62de5c` |
| DRC | clean | the kit's main rules pass (extra rules left out as at a release) | r07e, `f62de5c` |
| LVS | clean | passes (SRAMs as black boxes) | r07e, `f62de5c` |
| Static IR drop | 3% per rail | passes, fed at 868 points standing for the chip's grid | r07e, `f62de5c` |
| Netlist against RTL | equal | rtl and equiv pass (6 of 34,818 rtl points by random cycles) | r07e, `f62de5c` |
| ECO frozen items | logic, ports, pins, outline kept | frozen passes | r07e, `f62de5c` |
| Gate-level simulation | every run | 24 of 24 | r07e, `f62de5c` |
| Lanes | 2 to 4, nearest 31,000 cells | LANES = 2 (50,042 logic cells; 56,700 with three) | r01, `34859a3` |
| Sustained rate | 12,000 cycles per 1,000 seeds (two lanes) | 12,337 (12,319 to 12,362 over bench seeds 1 to 5), saturating workload | sign-off bench run, test=workload, `99f6dcd` |
| Utilization at the floorplan | 50% (cells over core less macros) | 49.9% (69.9% with macros) at the floorplan; 56.3% and 73.8% after the ECO | r06, `6cf7821`; r07e |
| Outline | 4:1 strip | core 3,865.92 x 967.68 um, die 3,886 x 990 um | r06, `9f10124` |
| Testbench | every run passes | 16 of 16 bench items | r07e, `f62de5c` |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | r07e, `f62de5c` |
| Mutants | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | r07e, `f62de5c` |
| Own checks | scan shift, four-state reset, TopMetal2 | all pass on the final layout | r07e, `f62de5c` |

## Closed and open

Closed: specification and plan with their derivations, reference model, full RTL, self-checking
testbench, per-mode constraints, the flow from synthesis to GDS with our own floorplan, macro,
pin, grid, scan, clock tree and tie placement scripts, the ECO on the routed database, the
hand-off views, the outline, coverage and mutants in CI, and our own checks (scan shift,
four-state reset, utilization and density, clock skew, TopMetal2), each shown failing on a bad
input.

Open, each with its figure in `signoff/pending`: setup (-0.151 ns; the worst five of 22 endpoints are an
SRAM read and lane 0's bank requests), and three SRAM read outputs over their capacitance limit,
where the ECO's repair stopped;
the clocks check (one ranking port register late by 0.64 ns, fabric_clk leaf slew at the typical
corner), which run r06's tree passed and r07's does not; 72 dense bins after the ECO; the
sustained rate, which misses the two-lane target by 3% in the saturating workload; the cell count, 60% over the estimate (runs/r01_synthesis.rst).
Global routing sees no Metal5 track in one gcell column over each macro, for a reason not yet
found, so every global route call and antenna repair allows congestion. A second ECO round on the
ECO's own database did not run through (runs/r07_names_and_eco.rst).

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
  written by `signoff run signoff/segfind.toml --record` (run r07e) and holds the figures that the
  sign-off's record check compares each later run with.
