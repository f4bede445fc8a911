# Receive link partition settings

# Outline
set target_utilization 0.62
# Growth from the synthesized cells with scan to the ECO layout's cells,
# measured on the build of the flow that times as sign-off does (the flow-
# to-sign-off correlation record), on the RTL of the block schedule:
# 728,066 um2 in the ECO layout against 651,466 um2 synthesized. The
# outline follows from the synthesis area times this factor over the
# target, so an RTL change moves it with the cells.
set area_growth 1.118
set core_width 1080.0
set core_margin 10.0

# Macro column, north to south
# A gap takes an equal share of the height that the macros and bands leave.
set macro_column {
  {gap}
  {macro u_wmem0 R0}
  {band 120}
  {macro u_wmem1 MX}
  {gap}
  {macro u_tmem0 R0}
  {band 110}
  {macro u_tmem1 MX}
  {gap}
  {macro u_tmem2 R0}
  {band 110}
  {macro u_tmem3 MX}
  {gap}
}
set macro_halo_side 20.0
set macro_halo_pins 8.0
set capture_depth 20.0

# Pins
set pin_file flow/pins/rxlink.pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_corner_keepout 20.0

# Routing layers
set min_signal_layer Metal2
set max_signal_layer Metal5

# Power grid
set rail_width 0.44
set strap_width 10.0
set strap_pitch 75.6
set strap_offset 20.0
set macro_strap_width 4.0
set macro_strap_pitch 24.0

# Scan
set scan_chains 16
set scan_split auto
set scan_domains {clk}

# Placement
set place_density 0.68

# Global routing overflow
# Accepted and left to detailed routing, which ends clean: about 150
# tracks over the capacity that the layer adjustments keep back, in the
# strip west of the macro column and beside the weight SRAMs' corners,
# where every edge still has free tracks.
set route_overflow accepted
