# Routing settings

# Global routing capacity kept back on each layer
# Kept-back capacity leaves room for the detailed router's pin access, and
# global routing reports overflow against what is left. At the top the
# band's vertical tracks are already taken by the via stacks under the
# supply straps and by the pin edges of the facing SRAM pairs: with 10%
# kept back on Metal4 and 30% on Metal2 and Metal3, global routing ended
# 376 to 478 tracks over, all in the band, on edges where detailed routing
# found room and ended clean. The top keeps nothing back, and its global
# routes end with no overflow. The partition keeps back 30% on Metal2 and
# Metal3, where its cells' pins crowd, and 5% on Metal5; with the 65%,
# 50% and 15% that it kept before, it ended over 3,000 tracks over,
# against about 150 now, and detailed routing takes under a minute either
# way.
set route_adjustments [dict get {
  rxlink {Metal2 0.30 Metal3 0.30 Metal4 0.0 Metal5 0.05}
  tormentil {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
} $level]

# Electrical margins on the global routes
# Sign-off extracts with maximum RC, so edges read slower there than in
# the flow's estimates. With a fifth of the slew limit in hand, a buffer
# before an SRAM input still read 0.69 ns against the pin's 0.5952 ns on
# extracted wires.
set slew_margin 40
set cap_margin 20

# Slew margin of the ECO on extracted wires
# Sign-off still read two SRAM inputs 7 ps over after routing, where the
# flow's extraction found them within the limit.
set eco_slew_margin 20

# Setup margin of the ECO
# With the cells' Liberty that sign-off reads and the corner factors below,
# the flow's slack on the 200 worst endpoints of each level read within
# 8 ps of sign-off's on average, with a spread of 37 ps (flow-to-sign-off
# correlation record). The margin covers what the ECO's own rerouting
# costs after its repair: at the top, repair reached +0.056 ns against a
# margin of 0.05 ns, and the rerouted and extracted layout read -0.052 ns.
set eco_setup_margin 0.15

# Extraction context depth and capacitance factors by corner
# On the layouts of commit 42367a2, the router's default engine read
# small nets up to 17% over sign-off's extraction and the largest 2%
# under, and the clock tree's leaf nets 11% over: a uniform factor left
# the top's setup difference over the 200 worst endpoints at a spread of
# 53 ps. The router's engine for timing (flow/extract.tcl) at a context
# depth of one layer reads leaf nets within 1%, the per-net residual
# falls from 1.03 to 0.72 fF, and its total is 1.0114 times sign-off's at
# the top and 1.0023 in the partition (flow-to-sign-off correlation
# record, second table). Sign-off scales its extraction by 1.12 at the
# slow corner and 0.88 at the fast one; the factors here are those over
# 1.007.
set extraction_context_depth 1
set extraction_c_factor {slow 1.112 typ 0.993 fast 0.874}

# Limits after the ECO's routing
# A driver whose extracted load or edge comes within this share of its
# limit gets a strong buffer beside it: sign-off read one load 1.3% over
# what the flow's extraction gave.
set eco_limit_margin 0.10
set mend_buffer_cell sg13g2_buf_4

# Buffer put back at a bare port by the ECO
# Ports that every sign-off mode holds constant need none.
set port_buffer_cell sg13g2_buf_2
set held_ports {test_mode}

# Antennas
set diode_cell sg13g2_antennanp
set antenna_margin 30

# Fill cells for the rows
# Decap cells are left out, because they break rule M1.b beside the rails.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing
set route_iterations 64
