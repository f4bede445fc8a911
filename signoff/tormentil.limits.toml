# Canceller top level (tormentil): the specification's limits.
# The top holds four hardened rxlink partitions.
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                  # twice the planned 26,000, because synthesis settings alone move the count by half

[limits]
ir_drop_pct = 0.6              # share of the 2% budget at 1.25x power: 1.6% at 1x, of which the top holds 0.6%

[routing]
top_layer = "TopMetal1"        # top signals go up to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 for power

# Functional and memory-BIST modes.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]  # hold 50 ps; setup 3% of the period

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift and capture: every clock at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["ref*"]                # transmit references, north edge
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rx*"]                 # receive streams, south edge
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["out*"]                # cancelled streams, south edge
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]   # register port, west edge
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]   # TAP, west edge: 40% of the TCK period
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*", "test_mode", "tms", "tdi", "tdo"]   # scan and TAP ports in test: 40% of the period
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]                   # every port, clocks included
driver = "sg13g2_buf_4"
load_ff = 20.0

# Each link finishes a 128-sample block within 3,200 core cycles.
[[goal]]
figure = "bench_block_cycles"
max = 3200

# March C- on all 30 SRAMs completes in under 40,000 core cycles.
[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# The outline is set by 62% utilization of the core less the four partitions
# and the keep-out. The frozen RTL of commit 28388f8 (812,242 um2 of cells and
# 685,271 um2 of SRAMs on the top's final layout, partitions at 62%) gives a
# die of 12,465,000 um2. One point of utilization is allowed at both levels.
[[goal]]
figure = "die_area_um2"
max = 12660000
