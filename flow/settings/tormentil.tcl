# Top level settings

# Outline
# The core counted for utilization is the core less the partitions and
# the keep-out.
set target_utilization 0.62
# Growth from the synthesized cells with scan to the ECO layout's cells,
# measured on the build of the flow that times as sign-off does (the flow-
# to-sign-off correlation record), on the RTL of the block schedule:
# 779,138 um2 in the ECO layout against 695,182 um2 synthesized. The
# outline follows from the synthesis area times this factor over the
# target, so an RTL change moves it with the cells.
set area_growth 1.121
# The margin holds the supply ring: its offset, two 20 um rails and the gap.
set core_margin 52.0
set channel_width 40.0
set strip_height 40.0
set partition_halo 4.0

# Band along the north edge
set ref_strip_height 40.0
set xform_band_height 120.0
set xform_width 860.0
set pair_gap 80.0
set west_end_width 120.0
set east_end_width 160.0
set macro_gap 40.0
set keepout_size 200.0
set keepout_gap 40.0
set macro_halo_side 20.0
set macro_halo_pins 8.0
set capture_depth 20.0

# Pins
set pin_file flow/pins/tormentil.pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_corner_keepout 40.0

# Routing layers
set min_signal_layer Metal2
set max_signal_layer TopMetal1

# Power grid
set rail_width 0.44
set ring_width 20.0
set ring_spacing 5.0
set ring_offset 4.0
set strap_width 15.0
set channel_strap_width 12.0
set top_strap_width 30.0
set top_strap_spacing 5.0
set top_strap_pitch 80.0
# Upright TopMetal2 straps over the partitions, and their reach into the band
set upright_strap_width 24.0
set upright_strap_reach 20.0
set macro_strap_width 4.0
set macro_strap_pitch 24.0
set keepout_strap_margin 2.0

# Scan
set scan_chains 16
set scan_split y
# Each segment starts and ends on the last clock named, so that every
# scan_out is timed against clk with its hold check. The others go in one
# detour, in this order.
set scan_domains {reg_clk tck clk}

# Placement
set place_density 0.72

# Global routing overflow
# None: the check after the route stage fails on any.
set route_overflow none
