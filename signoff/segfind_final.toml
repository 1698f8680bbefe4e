include = ["signoff/segfind.limits.toml", "signoff/power_sources.toml"]
name = "segfind-final"
design = "eco/design_final.json"
patience = 3

# The final revision: the base's RTL with eco/final_rtl.patch, built by 'make final-src' into
# build/final/src and laid out as flow variant final from the base's floorplan scripts. Its final
# layout is the ECO's (variant final_eco, make final-eco).
[vars]
variant = "final_eco"

[files]
synth = "build/segfind/results/ihp-sg13g2/segfind/final/1_2_yosys.v"
odb = "build/segfind/results/ihp-sg13g2/segfind/$variant/6_final.odb"
gds = "build/segfind/results/ihp-sg13g2/segfind/$variant/6_final.gds"

# Against the base's final layout: same ports, pin shapes and outline.
[frozen]
start = "build/segfind/results/ihp-sg13g2/segfind/eco/6_final.odb"
keep = ["ports", "pins", "outline"]
reason = "the final revision keeps the base revision's outline and pin locations"

# SUSTAINED RATE
# No worse than the base revision's measured figure (11,648 cycles per 1,000 seeds, bench seed 1, with
# both bins read in one pass), judged on the workload with every offset zero. The rate with a table written depends on the table
# (more branches are cut), and is recorded as bench_cycles_per_kseed_table.
[[goal]]
figure = "bench_cycles_per_kseed"
max = 11648

[[goal]]
figure = "bench_cycles_per_kseed_table"

# BASE RUNS BEYOND TWELVE
# The main bench holds the five velocity runs and the base runs, the zero-table workload first, which
# gives the rate figure. Arbitration, ranking and bank conflicts share runs with the register and fit
# tests there, so that a release counts them. The other base runs run here.
[[extra_bench]]
top = "segfind_tb"
files = ["build/final/src/model/segfind_model.sv", "build/final/src/tb/segfind_tb.sv"]
plusargs = ["+test=both_resets +seed=5 +revision=final", "+test=wrap +revision=final", "+test=ranking_drops +revision=final", "+test=ranking +seed=5 +revision=final"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/segfind_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/segfind_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by placement after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_bridge_core.ack", "u_bridge_core.in_reset"]
reason = "four-phase request and acknowledge of the bridge, and the core-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_wdata", "u_ahb_slave.req_write", "u_bridge_core.resp_rdata", "u_bridge_core.resp_error"]
reason = "held stable while the request or acknowledge is up, and sampled only after the synchronized handshake"

# SCAN PORT BUDGETS
# The specification sets the scan budgets: in func the scan ports are timed as west-edge ports of
# the clock block, in shift at 10 ns in and out of the 40 ns cycle. Every functional port keeps
# its func budget in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start a transfer alike, and IDLE and BUSY both get a zero-wait OKAY, so the slave reads only ahb_htrans[1]"

# HAND-OFF VIEWS
# The views under views/final (copied by 'make final-views') are compared with the ones just built from this
# layout ('make final-handoff'): the abstract, the Liberty view of each corner and the SDC of each mode.
[[rebuilt]]
committed = "views/final/*.lef"
built = "build/handoff-final/*.lef"

[[rebuilt]]
committed = "views/final/*.lib"
built = "build/handoff-final/*.lib"

[[rebuilt]]
committed = "views/final/*.sdc"
built = "build/handoff-final/*.sdc"

# DECKS
# Over 10,000 cells a release leaves out the kit's extra rules, which take over an hour on this die.
[decks]
extra_rules = false
