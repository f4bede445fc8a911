# Receive link partition sign-off
include = "signoff/rxlink.limits.toml"
design = "designs/rxlink.json"

[vars]
build = "build"                # another build folder: -D build=FOLDER

[files]
synth = "$build/rxlink/synth.v"
def = "$build/rxlink/eco.def"
gds = "$build/rxlink/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxlink.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxlink.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rxlink.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rxlink.sdc"]

# Port budgets, derived from the top's in the partition's SDC
[[timing.port]]
name = ["bc_*", "cfg_*", "sts_*", "mbist_*"]   # edge registers facing the top's flop bank above the link
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rx_*"]                                 # top receive budget plus the port strip
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_*"]                                # top cancelled budget plus the port strip
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["test_mode"]                            # the top's 40% and its buffer tree
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_en"]                              # the top's 40% and its buffer tree, lengthened for hold
modes = ["shift", "capture"]
input_pct = [0.0, 80.0]

[[timing.port]]
name = ["scan_in*"]                             # a chain may enter from the previous link's lockup latch
modes = ["shift", "capture"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]                # no data outside the test modes
modes = ["func", "bist"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[allow]]
what = "latch"
names = ["u_lockup*"]
reason = "each partition chain ends in a lockup latch that drives scan_out and holds shift data half a cycle for the next clock tree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through rst_sync"

# Partition bench at its own ports: memory BIST with resets, normalized beat spacing
[[extra_bench]]
top = "rxlink_ports_tb"
files = ["tests/rxlink_ports/rxlink_ports_tb.sv"]
plusargs = ["+seed=1"]
