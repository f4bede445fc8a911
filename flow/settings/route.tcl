# Routing settings

# Global routing capacity kept back on each layer
# Crowding Metal2 slows detailed routing most, so global routing gets the
# least of it in the partition. The top routes only in the band, the
# channels and the strip, and with the partition's values its broadcast
# could not reach the links (1,807 nets for 1,472 tracks), so it keeps
# back less.
set route_adjustments [dict get {
  rxlink {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
  tormentil {Metal2 0.30 Metal3 0.30 Metal4 0.10 Metal5 0.10 TopMetal1 0.10}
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
# Sign-off times the slow corner with the extraction's maximum wires,
# about a tenth over the nominal ones that the flow extracts, which cost
# the top 0.16 ns on a path between the band's SRAM ports and the
# transform engine.
set eco_setup_margin 0.20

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
