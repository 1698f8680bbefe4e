include = ["signoff/segfind.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# The final layout is the ECO's (flow variant eco, made by 'make eco' from the routed base run).
# '-D variant=base' points the sign-off at the base run, whose parasitics the ECO reads.
[vars]
variant = "eco"

[files]
synth = "build/segfind/results/ihp-sg13g2/segfind/base/1_2_yosys.v"
odb = "build/segfind/results/ihp-sg13g2/segfind/$variant/6_final.odb"
gds = "build/segfind/results/ihp-sg13g2/segfind/$variant/6_final.gds"

# The ECO only resizes, buffers and swaps pins; ports, pin shapes and the outline stay.
[frozen]
start = "build/segfind/results/ihp-sg13g2/segfind/base/6_final.odb"
keep = ["logic", "ports", "pins", "outline"]
reason = "timing and electrical repair on the routed database"

# BENCH RUNS BEYOND TWELVE
# The main run list in design.json is full, so the ranking's drop cases run here, and the ranking run
# once more with a seed that puts the strobe at another phase of its waits.
[[extra_bench]]
top = "segfind_tb"
files = ["model/segfind_model.sv", "tb/segfind_tb.sv"]
plusargs = ["+test=ranking_drops", "+test=ranking +seed=5"]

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
# The views under views/base (copied by 'make views') are compared with the ones just built from this
# layout ('make handoff'): the abstract, the Liberty view of each corner and the SDC of each mode.
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "build/handoff/*.sdc"

# DECKS
# Over 10,000 cells a release leaves out the kit's extra rules, which take over an hour on this die.
[decks]
extra_rules = false
