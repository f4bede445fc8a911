# Receive-link partition (rxlink): the specification's limits.
# Four copies of this block sit under the top level (tormentil).
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                  # twice the planned 24,000, because synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.0              # share of the 2% budget at 1.25x power: 1.6% at 1x, of which the partition holds 1.0%

[routing]
top_layer = "Metal5"           # partitions route signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

# Core clock. Functional and memory-BIST modes run at 125 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]  # hold 50 ps; setup 3% of the period

# Scan shift and capture run at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Each link finishes a 128-sample block within 3,200 core cycles.
[[goal]]
figure = "bench_block_cycles"
max = 3200

# March C- on every SRAM completes in under 40,000 core cycles.
[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# The outline is set by 62% utilization (standard cells and SRAMs over the core).
# The frozen RTL of commit 28388f8 (706,925 um2 of cells and 685,271 um2 of
# SRAMs on its final layout) gives a die of 2,312,000 um2 at 62%. One point of
# utilization is allowed for row rounding and late repairs.
[[goal]]
figure = "die_area_um2"
max = 2350000
