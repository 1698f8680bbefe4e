kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333           # longest bound on a crossing

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "hit_*"                 # TDC collector, south, adjacent
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "seg_*"                 # link block, north, adjacent
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bx_*"                  # clock block, west
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "core_rst_n"            # clock block, west
modes = ["func"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"                 # slow-control hub, across the die
modes = ["func"]
input_ns = [0.0, 13.75]
output_ns = [0.0, 13.75]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "fabric_rst_n"          # HRESETn from the slow-control hub
modes = ["func"]
input_ns = [0.0, 13.75]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_kseed"   # core cycles for 1,000 seeds, steady state, two lanes
max = 12000

# OUTLINE
[[goal]]
figure = "die_area_um2"             # die 3,886 x 990 um, set at RTL freeze from 50% utilization
max = 3847140
