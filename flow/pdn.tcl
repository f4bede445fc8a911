# Power grid stage

source flow/setup.tcl
read_db $build/floorplan.odb

# Supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "rxlink"} {

  # Core grid with its TopMetal1 straps as the partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

} else {

  # Ring for the chip's taps, TopMetal2 north and south
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset

  # TopMetal1 straps on the partitions' pitch, a pair in every channel
  # A partition pitch holds a whole number of strap pairs, so that one pair
  # lands on the middle of each channel and the others in the band above
  # the partitions, where the partitions cut them.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set link0 [[find_macro u_link0] getBBox]
  set link1 [[find_macro u_link1] getBBox]
  set partition_pitch [expr {double([$link1 xMin] - [$link0 xMin]) / $dbu}]
  set strap_pitch [expr {$partition_pitch / round($partition_pitch / 76.0)}]
  set channel_middle [expr {(double([$link0 xMax]) + [$link1 xMin]) / 2 / $dbu}]
  set strap_offset [expr {fmod($channel_middle - $strap_width - $strap_spacing / 2 - double([[$block getCoreArea] xMin]) / $dbu, $strap_pitch)}]
  puts [format "pdn: TopMetal1 straps at a pitch of %.3f um, offset %.3f um" $strap_pitch $strap_offset]

  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}] -extend_to_core_ring
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # Partitions joined from TopMetal2 onto their TopMetal1 pins
  define_pdn_grid -name partitions -macro -instances {u_link[0-9]} -grid_over_boundary
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Widen the keep-out's obstructions on the strap layers while the grid is built
# The grid stops a strap 0.81 um short of a routing obstruction, inside
# the TopMetal1 spacing of 1.64 um, so the straps are cut against a wider
# copy and the keep-out's own obstructions are put back afterwards. The
# lower layers keep theirs, or the rails of the row beside the keep-out
# would be cut.
set block [ord::get_db_block]
set obstructions {}
set widened {}
if {$level eq "tormentil"} {
  set margin [expr {round($keepout_strap_margin * [$block getDbUnitsPerMicron])}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
      continue
    }
    set item [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend obstructions $item
    odb::dbObstruction_destroy $obstruction
    lassign $item layer llx lly urx ury
    lappend widened [odb::dbObstruction_create $block $layer [expr {$llx - $margin}] [expr {$lly - $margin}] \
      [expr {$urx + $margin}] [expr {$ury + $margin}]]
  }
}

pdngen

# Put back the keep-out's own obstructions
foreach obstruction $widened {
  odb::dbObstruction_destroy $obstruction
}
foreach item $obstructions {
  odb::dbObstruction_create $block {*}$item
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
