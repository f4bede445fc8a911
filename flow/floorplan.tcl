# Floorplan stage

source flow/setup.tcl

# Technology, cells and macros
# The technology comes from the flow platform, as sign-off reads it: the
# kit's own names its via rules otherwise, and a DEF written with those
# cannot be read back against the platform.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
if {$partition_lef ne ""} {
  read_lef $partition_lef
}

# Netlist
read_verilog $::env(NETLIST)
link_design $level

# Count the area to be placed
# Flops are counted at the size of their scan twins, since the swap below
# replaces every one of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match RM_IHPSG13_* $name]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isBlock]} {
    lappend partitions $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set final_area [expr {$cell_area * $area_growth + $sram_area}]
set counted_area [expr {$final_area / $target_utilization}]
puts [format "floorplan: cells %.0f um2 with scan, %.0f um2 after growth of %.3f, SRAMs %.0f um2" \
  $cell_area [expr {$cell_area * $area_growth}] $area_growth $sram_area]
puts [format "floorplan: %.0f um2 of counted core for %.1f%% utilization" $counted_area [expr {100 * $target_utilization}]]

# Core size
set row_height 3.78
set site_width 0.48
if {$level eq "rxlink"} {
  set column_height 0.0
  foreach item $macro_column {
    switch [lindex $item 0] {
      band {
        set column_height [expr {$column_height + [lindex $item 1]}]
      }
      macro {
        set column_height [expr {$column_height + [macro_height [lindex $item 1]]}]
      }
    }
  }
  set core_height [expr {max($counted_area / $core_width, $column_height + 2 * $macro_halo_side)}]
  puts [format "floorplan: core %.1f um wide, %.1f um tall by area, %.1f um by the macro column" \
    $core_width [expr {$counted_area / $core_width}] [expr {$column_height + 2 * $macro_halo_side}]]
} else {
  set partition_master [[lindex $partitions 0] getMaster]
  set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
  set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
  set partition_count [llength $partitions]
  set core_width [expr {$partition_count * $partition_width + ($partition_count - 1) * $channel_width}]
  set taken [expr {$partition_count * $partition_width * $partition_height + $keepout_size * $keepout_size}]
  set band_by_area [expr {($counted_area + $taken) / $core_width - $strip_height - $partition_height}]
  set band_by_content [expr {2 * [macro_height u_tmem0] + $xform_band_height + $macro_halo_side}]
  set band_height [expr {max($band_by_area, $band_by_content)}]
  set core_height [expr {$strip_height + $partition_height + $band_height}]
  puts [format "floorplan: %d partitions of %.2f x %.2f um, core %.1f um wide" \
    $partition_count $partition_width $partition_height $core_width]
  puts [format "floorplan: band %.1f um tall by area, %.1f um by its contents" $band_by_area $band_by_content]
}
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Die, core and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid
# The Metal1 to Metal5 pitches follow the site width and a ninth of the
# row, so that pins of the cells sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/scan_swap.tcl
source flow/macros.tcl
source flow/pins.tcl

save_stage floorplan
