# Canceller top level with the block interval ECO
include = "signoff/tormentil.limits.toml"
design = "designs/tormentil_block_gap.json"

[vars]
build = "build"                # another build folder: -D build=FOLDER

[files]
synth = "$build/block_gap/ecosynth.v"      # release 1.2's synthesis with the status reset mend (eco/eco.mk)
def = "$build/block_gap/eco.def"
gds = "$build/block_gap/final.gds"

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
reason = "the status bits hold from DONE until the core reset, which clears them and the synchronized DONE at once, and the TAP captures them only with the synchronized DONE"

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
reason = "the core and port resets, once synchronized, also clear the handshake through a two-flop synchronizer in the other domain, and the core reset clears the TAP's DONE synchronizer, whose input is 0 whenever that clear is released"

[power]
# Chip supply taps on the TopMetal2 rings, at 1/6, 1/2 and 5/6 of the die width
# The north ring lies 13.92 um (VDD) and 38.92 um (VSS) inside the die edge.
sources.VDD = [["TopMetal2", 770.88, 13.92], ["TopMetal2", 2312.64, 13.92], ["TopMetal2", 3854.40, 13.92],
               ["TopMetal2", 770.88, 2703.90], ["TopMetal2", 2312.64, 2703.90], ["TopMetal2", 3854.40, 2703.90]]
sources.VSS = [["TopMetal2", 770.88, 38.92], ["TopMetal2", 2312.64, 38.92], ["TopMetal2", 3854.40, 38.92],
               ["TopMetal2", 770.88, 2678.90], ["TopMetal2", 2312.64, 2678.90], ["TopMetal2", 3854.40, 2678.90]]

# Functional ECO on the released layout
# The cone stage takes out the gates of the old read and capture cones,
# which it lists in block_gap/cone_removed.txt of the build; the list
# below is that file.
[frozen]
start = "$build/tormentil/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_52272_", "_52273_", "_60321_", "_60324_", "_60329_", "_60330_", "_60333_", "_60334_",
  "_60335_", "_60339_", "_60340_", "_60341_", "_60342_", "_60343_", "_60347_", "_60349_",
  "_60350_", "_60353_", "_60354_", "_60357_", "_60358_", "_60359_", "_60360_", "_60361_",
  "_60362_", "_60364_", "_60365_", "_60366_", "_60367_", "_60368_", "_60369_", "_60370_",
  "_60371_", "_60372_", "_60373_", "_60374_", "_60375_", "_60377_", "_60378_", "_60379_",
  "_60381_", "_60382_", "_60383_", "_60384_", "_60385_", "_60386_", "_60387_", "_60388_",
  "_60389_", "_60390_", "_60391_", "_60392_", "_60393_", "_60395_", "_60396_", "_60397_",
  "_60399_", "_60400_", "_60401_", "_60402_", "_60403_", "_60404_", "_60405_", "_60406_",
  "_60407_", "_60408_", "_60409_", "_60410_", "_60411_", "_60412_", "_60414_", "_60415_",
  "_60416_", "_60417_", "_60419_", "_60420_", "_60422_", "_60423_", "_60424_", "_60425_",
  "_60432_", "_61336_", "_61337_", "_61338_", "_61339_", "_61340_", "_61341_", "_61597_",
  "fanout10444", "fanout13441", "fanout13443", "fanout13456", "fanout13604", "fanout13712", "rebuffer11949", "rebuffer3975",
  "rebuffer3976", "rebuffer4277", "rebuffer4280",
]
reason = "the block interval ECO takes out the gates of the old read data and TAP capture cones, which no longer drive anything once their registers take the new cones"

# The ECO's own goals, set from the estimate of the change: 539 cells of
# the copied cones and about 200 of repair, no cell of the released layout
# moved, and the nets of the new and removed cells with their neighbours.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500
