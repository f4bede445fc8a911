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

  # Supply pins of the partition, by net
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set link0 [find_macro u_link0]
  set link1 [find_macro u_link1]
  foreach net {VDD VSS} {
    set centres {}
    foreach pin [[[$link0 getMaster] findMTerm $net] getMPins] {
      foreach box [$pin getGeometry] {
        lappend centres [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      }
    }
    set pin_x($net) [lsort -real $centres]
  }
  set pin_pitch [expr {[lindex $pin_x(VSS) 1] - [lindex $pin_x(VSS) 0]}]
  set pin_gap [expr {[lindex $pin_x(VDD) 0] - [lindex $pin_x(VSS) 0]}]

  # TopMetal1 straps over the partitions' pins
  # The pitch divides the partition pitch, so every partition sees the same
  # straps. It is a little wider than the pins' pitch, and the straps are
  # aligned with the middle pins, so no strap is more than half the drift
  # from its pin. VSS strap n and VDD strap n lie over VSS and VDD pin n.
  set box0 [$link0 getBBox]
  set box1 [$link1 getBBox]
  set partition_pitch [expr {double([$box1 xMin] - [$box0 xMin]) / $dbu}]
  set strap_pitch [expr {$partition_pitch / round($partition_pitch / $pin_pitch)}]
  set middle [expr {[llength $pin_x(VDD)] / 2}]
  set drift [expr {($strap_pitch - $pin_pitch) * $middle}]
  set core [$block getCoreArea]
  set strap_offset [expr {fmod(double([$box0 xMin]) / $dbu + [lindex $pin_x(VSS) 0] - $drift - double([$core xMin]) / $dbu, $strap_pitch)}]
  set strap_spacing [expr {$pin_gap - $strap_width}]
  puts [format "pdn: TopMetal1 straps at a pitch of %.3f um, offset %.3f um, %.3f um apart" $strap_pitch $strap_offset $strap_spacing]

  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring

  # VSS strap in every channel
  # The channel holds a VDD strap of the set above, and the VSS strap next
  # to it falls on the next partition's first pin.
  set channel_vss [expr {(double([$box0 xMax]) / $dbu + $partition_halo + $channel_strap_width / 2) - double([$core xMin]) / $dbu}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $channel_strap_width -pitch $partition_pitch \
    -offset $channel_vss -nets VSS -extend_to_core_ring

  # TopMetal2 straps across the band only
  # Over the partitions TopMetal2 runs upright, below.
  set link_top [expr {double([$box0 yMax]) / $dbu}]
  set band_first [expr {$link_top + $upright_strap_reach + $top_strap_spacing + $top_strap_width / 2}]
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$band_first - double([$core yMin]) / $dbu}] -extend_to_core_ring
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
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

# Build the grid
# At the top the straps' ends are kept, because the upright straps below
# join the band's and the strip's TopMetal1 straps there.
if {$level eq "tormentil"} {
  pdngen -skip_trim
} else {
  pdngen
}

# Upright TopMetal2 over the partitions' pins
# TopMetal2 is horizontal in the technology, and the grid draws straps only
# along a layer's direction, so the layer is turned while these straps are
# drawn. They lie over the TopMetal1 straps and the partitions' pins, from
# the rings up to a little above the partitions, where a blockage keeps them
# out of the band. Without them a partition's pins met the top grid only
# through the channels' straps, and its middle dropped furthest.
if {$level eq "tormentil"} {
  set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
  set die [$block getDieArea]
  set band_bottom [expr {round(($link_top + $upright_strap_reach) * $dbu)}]
  set band_blockage [odb::dbObstruction_create $block $top_metal2 [$die xMin] $band_bottom [$die xMax] [$die yMax]]
  $top_metal2 setDirection VERTICAL
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name upright -voltage_domains CORE
  add_pdn_stripe -grid upright -layer TopMetal2 -width $upright_strap_width -spacing [expr {$pin_gap - $upright_strap_width}] \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
  add_pdn_connect -grid upright -layers {TopMetal1 TopMetal2}
  define_pdn_grid -name existing -existing
  add_pdn_connect -grid existing -layers {TopMetal1 TopMetal2}
  define_pdn_grid -name partitions -macro -instances {u_link[0-9]} -grid_over_boundary
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
  pdngen -dont_add_pins
  $top_metal2 setDirection HORIZONTAL
  odb::dbObstruction_destroy $band_blockage
}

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
