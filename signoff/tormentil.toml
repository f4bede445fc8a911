# Canceller top level sign-off
include = "signoff/tormentil.limits.toml"
design = "designs/tormentil.json"

[vars]
build = "build"                # another build folder: -D build=FOLDER

[files]
synth = "$build/tormentil/synth.v"
def = "$build/tormentil/eco.def"
gds = "$build/tormentil/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tormentil.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tormentil.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tormentil.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tormentil.sdc"]

# Scan ports outside the test modes, where they carry no data
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Receive link partition, hardened
[[macro]]
name = "rxlink"
lef = "$build/rxlink/views/rxlink.lef"
gds = "$build/rxlink/final.gds"
lib = { slow = "$build/rxlink/views/rxlink_slow.lib", typical = "$build/rxlink/views/rxlink_typ.lib", fast = "$build/rxlink/views/rxlink_fast.lib" }

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan stitch puts a lockup latch where a chain changes clock domain, to hold shift data half a cycle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regif.port_req", "u_regif.core_ack"]
reason = "the four-phase request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regif.port_addr", "u_regif.port_we", "u_regif.port_wdata"]
reason = "address, direction and write data are held while the request is up, and clk takes them only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regif.core_rdata"]
reason = "read data is held while the acknowledge is up, and reg_clk loads it only with the synchronized acknowledge"

# Memory BIST through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start", "u_mbist_ctl.status[0]"]
reason = "START enters clk and DONE enters tck through two-flop synchronizers, as levels"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctl.status"]
to = ["u_tap.dr_shift"]
reason = "the status bits hold from DONE until the core reset, and the TAP captures them only with the synchronized DONE, which only trst_n clears. A capture in the two tck edges after rst_n asserts therefore reads the cleared bits with DONE set, which the ECO configuration mends."

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_link*"]
modes = ["func", "bist"]
reason = "each partition releases the core reset through its own rst_sync, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset asserts asynchronously and is released through rst_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.u_sync.q", "u_regif.u_port_rst.u_sync.q"]
reason = "the core and port resets, once synchronized, also clear the handshake through a two-flop synchronizer in the other domain"

[power]
# Chip supply taps on the TopMetal2 rings, at 1/6, 1/2 and 5/6 of the die width
# The north ring lies 13.92 um (VDD) and 38.92 um (VSS) inside the die edge.
sources.VDD = [["TopMetal2", 770.88, 13.92], ["TopMetal2", 2312.64, 13.92], ["TopMetal2", 3854.40, 13.92],
               ["TopMetal2", 770.88, 2703.90], ["TopMetal2", 2312.64, 2703.90], ["TopMetal2", 3854.40, 2703.90]]
sources.VSS = [["TopMetal2", 770.88, 38.92], ["TopMetal2", 2312.64, 38.92], ["TopMetal2", 3854.40, 38.92],
               ["TopMetal2", 770.88, 2678.90], ["TopMetal2", 2312.64, 2678.90], ["TopMetal2", 3854.40, 2678.90]]
