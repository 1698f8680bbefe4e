# Quercus-SF segment finder

`segfind` is the drift-tube segment finder of the barrel-muon on-chamber trigger ASIC, in IHP
SG13G2 at 120 MHz. It takes one hit word per layer per core cycle from the TDC collector for the
eight layers of both phi superlayers, keeps the hits in eight two-port hit banks, pairs hits of
adjacent layers into seeds, fits four laterality branches of every seed across all eight layers in
12-stage recursive least-squares fit lanes, and sends the best two segments of every bunch
crossing to the link block. An AHB-Lite slave on the 40 MHz slow-control clock holds the
configuration, the gain tables and the counters. The block is flat, about 50,000 logic cells and
12 SRAM macros in a 4:1 strip.

![Routed layout, run r06](runs/r06_route.png)

The design is **not signed off**. It has been taken through clock tree, routing and GDS once
(run r06), and the whole `signoff` run has been made on that layout. Every check of that run
completed except drc, which was still in the kit's extra rules after 55 minutes when this was
committed; the main rules pass in a run of their own. Every known miss is listed in
`signoff/pending` with its figure.

## Outline and freeze

The core is 3,865.92 x 967.68 um and the die 3,886 x 990 um. The core was set at 4:1 from 50% of
the standard-cell area measured at the floorplan, 1,119,282 um2 in 63,324 cells with scan flops
and ties (run r06), which gives 49.9% by the plan's definition (cells over core less macros) and
69.9% with the macros counted. The derivation is in the plan, section Floorplan. The outline is
kept for the final revision. The RTL is ready to freeze at commit `6ef1346`; it has not changed
since `29d3278`.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns) at 1.08 V, 125 C, 5% OCV, 250 ps setup uncertainty | setup -1.008 ns at the slow corner, 246 of 21,265 endpoints (-100.3 ns in all) | r06, `6cf7821` |
| Hold | met at every corner | -0.090 ns at one SRAM data input (slow corner), -0.047 ns at the fast one | r06, `6cf7821` |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 43 pins over the slew limit, 34 over the capacitance limit (slow corner) | r06, `6cf7821` |
| Clock tree | taps within 100 ps, port registers within 300 ps of the mean | taps within 86 ps (slow) and 54 ps (fast); 4 of 428 port registers over 300 ps, worst +324 ps; sign-off's clocks check passes | r06, `6cf7821` |
| SRAM clock lead | about 1.0 ns | 0.77 to 1.01 ns (slow), 0.33 to 0.47 ns (fast) | r06, `6cf7821` |
| Port budgets, constraints | locked limits | sdc, constrained, exceptions pass | r06, `6cf7821` |
| Global route | no overflow | none, after 18 rounds | r06, `6cf7821` |
| Routing, DRC of the router | clean | routing passes (no marker, open or short) | r06, `6cf7821` |
| Antennas | clean | one net at ratio 206.77 against 200 | r06, `6cf7821` |
| DRC | clean | the kit's main rules pass (`--only drc`, extra rules left out as at a release); the whole run's check with the extra rules was still running at this commit | r06, this commit | r06, `6cf7821` |
| LVS | clean | passes (SRAMs as black boxes) | r06, `6cf7821` |
| Static IR drop | 3% per rail | passes, fed at 868 points standing for the chip's grid | r06, `6cf7821` |
| Netlist against RTL | equal | equiv passes (final against synthesised); rtl fails on register matching | r06, `6cf7821` |
| Gate-level simulation | every run | every run passes on the synthesised and final netlists, from all starts, after the bench fix below | r06, this commit |
| Lanes | 2 to 4, nearest 31,000 cells | LANES = 2 (50,042 logic cells; 56,700 with three) | r01, `34859a3` |
| Sustained rate | 8,000 cycles per 1,000 seeds (three lanes), 12,000 with two | 14,267 | bench test=workload, `b209778` |
| Utilization at the floorplan | 50% (cells over core less macros) | 49.9% (69.9% with macros); 56.0% and 73.6% routed | r06, `6cf7821` |
| Outline | 4:1 strip | core 3,865.92 x 967.68 um, die 3,886 x 990 um | r06, `9f10124` |
| Testbench | every run passes | 12 of 12 runs pass | `b209778` |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | r06, `6cf7821` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `b209778` |
| Own checks | scan shift, four-state reset, TopMetal2 | all pass on the final layout | r06, `6cf7821` |

## Closed and open

Closed: specification and plan with their derivations, reference model, full RTL, self-checking
testbench (12 runs), per-mode constraints, the flow from synthesis to GDS with our own floorplan,
macro, pin, grid, scan, clock tree and tie placement scripts, the outline, coverage and mutants in
CI, and our own checks (scan shift, four-state reset, utilization and density, clock skew,
TopMetal2), each shown failing on a bad input.

Open, each with its figure in `signoff/pending`: setup (-1.0 ns) and a single hold miss after
routing, and the slew and capacitance misses, because nothing repairs the design after detailed
routing yet (the next work is a scripted ECO on the routed database); one antenna at 3% over its
ratio; the rtl comparison's register matching; four port registers 24 ps over the plan's 300 ps; dense bins in the centre; the sustained
rate, which misses the two-lane target by 19% because of refused reads and the extra reads at cell
and time-bin edges; the cell count, 60% over the estimate (runs/r01_synthesis.rst). Global routing
sees no Metal5 track in one gcell column over each macro, for a reason not yet found, so every
global route call allows congestion (doc: runs/r06_first_full_pass.rst). The hand-off views are
not written yet.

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
- runs/: the run table and the records of the runs that decided something.
