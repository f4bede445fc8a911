# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# Place one macro by its lower left corner, on the site and row grid,
# and keep cells off a halo around it
# The halo is narrower on the edge that carries the pins (the south edge
# in R0, the north edge in MX), so that the logic band gets the room.
proc place_one {name x y orient {halo ""}} {
  global core_llx core_lly macro_halo_side macro_halo_pins
  if {$halo eq ""} {
    set halo $macro_halo_side
  }
  set inst [find_macro $name]
  set x [expr {$core_llx + round(($x - $core_llx) / 0.48) * 0.48}]
  set y [expr {$core_lly + round(($y - $core_lly) / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set south $halo
  set north $halo
  if {[string match RM_IHPSG13_* [$master getName]]} {
    if {$orient eq "R0"} {
      set south $macro_halo_pins
    } else {
      set north $macro_halo_pins
    }
  }
  create_blockage -region [list [expr {$x - $halo}] [expr {$y - $south}] \
    [expr {$x + $width + $halo}] [expr {$y + $height + $north}]]
  puts [format "macros: %-22s %-3s at %8.2f %8.2f" $name $orient $x $y]
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

if {$level eq "rxlink"} {

  # Share the height left by macros and bands among the gaps
  set fixed 0.0
  set gaps 0
  foreach item $macro_column {
    switch [lindex $item 0] {
      gap {
        incr gaps
      }
      band {
        set fixed [expr {$fixed + [lindex $item 1]}]
      }
      macro {
        set fixed [expr {$fixed + [macro_height [lindex $item 1]]}]
      }
    }
  }
  set gap [expr {($core_ury - $core_lly - $fixed) / $gaps}]
  puts [format "macros: gaps of %.1f um in the column" $gap]

  # Stack the column from the north edge, centred across the core
  set y $core_ury
  foreach item $macro_column {
    switch [lindex $item 0] {
      gap {
        set y [expr {$y - $gap}]
      }
      band {
        set y [expr {$y - [lindex $item 1]}]
      }
      macro {
        lassign $item kind name orient
        set master [[find_macro $name] getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set y [expr {$y - [macro_height $name]}]
        place_one $name [expr {($core_llx + $core_urx - $width) / 2}] $y $orient
      }
    }
  }

} else {

  # Partitions in a row along the south edge, west to east
  # The pitch is rounded down to the site grid, so that no channel is wider than set
  set partition_y [expr {$core_lly + $strip_height}]
  set width [expr {double([[[find_macro u_link0] getMaster] getWidth]) / $dbu}]
  set pitch [expr {floor(($width + $channel_width) / 0.48 + 1e-6) * 0.48}]
  for {set index 0} {$index < 4} {incr index} {
    place_one u_link$index [expr {$core_llx + $index * $pitch}] $partition_y R0 $partition_halo
  }

  # Strip and channels for port buffers and repeaters alone
  # Soft blockages keep global placement from spreading logic into them,
  # and still let buffering and legalization use their rows.
  set partition_top [expr {double([[[find_macro u_link0] getBBox] yMax]) / $dbu}]
  set soft [create_blockage -region [list $core_llx $core_lly $core_urx [expr {$partition_y - $partition_halo}]]]
  $soft setSoft
  for {set index 0} {$index < 3} {incr index} {
    set west [expr {double([[[find_macro u_link$index] getBBox] xMax]) / $dbu + $partition_halo}]
    set east [expr {double([[[find_macro u_link[expr {$index + 1}]] getBBox] xMin]) / $dbu - $partition_halo}]
    set soft [create_blockage -region [list $west $partition_y $east $partition_top]]
    $soft setSoft
  }

  # Macro sizes
  set smem_width [expr {double([[[find_macro u_smem0] getMaster] getWidth]) / $dbu}]
  set smem_height [macro_height u_smem0]
  set tp_width [expr {double([[[find_macro u_tmem0] getMaster] getWidth]) / $dbu}]
  set tp_height [macro_height u_tmem0]

  # 2P SRAMs as two facing pairs side by side, east of the west end
  # The pairs reach the north edge of the core. The reference ports above
  # them route in the margin and across the SRAMs on Metal5, and the
  # height that a reference strip would take widens the transform band,
  # which carries the western pair's wires across the eastern pair. The
  # gap between the pairs is the only way down to the first partition's
  # ports apart from the west end.
  # The lower SRAMs keep a side halo above the partitions, and the
  # transform band takes whatever height the band has beyond that.
  set tp_x [expr {$core_llx + $west_end_width}]
  set pair_top [expr {$core_lly + floor(($core_ury - $tp_height - $core_lly) / 3.78) * 3.78 + $tp_height}]
  set lower_y [expr {min($partition_top + $macro_halo_side, $pair_top - 2 * $tp_height - $xform_band_height)}]
  puts [format "macros: transform band %.1f um" [expr {$pair_top - 2 * $tp_height - $lower_y}]]
  foreach {upper lower} {u_tmem0 u_tmem1 u_tmem2 u_tmem3} {
    place_one $upper $tp_x [expr {$pair_top - $tp_height}] R0
    set lower_box [place_one $lower $tp_x $lower_y MX]
    set tp_x [expr {$tp_x + $tp_width + $pair_gap}]
  }
  set pairs_east [lindex $lower_box 2]

  # S SRAMs east of the transform logic
  # The logic between the 2P pairs and the S SRAMs is the transform engine
  # and the power unit, which use both stores. The S SRAMs reach the north
  # edge too, so that the broadcast below them gets the height.
  set row_top [expr {$core_lly + floor(($core_ury - $smem_height - $core_lly) / 3.78) * 3.78 + $smem_height}]
  set smem_x [expr {$pairs_east + $xform_width}]

  # S SRAMs side by side, pins facing south onto the broadcast
  place_one u_smem0 $smem_x [expr {$row_top - $smem_height}] R0
  set smem1 [place_one u_smem1 [expr {$smem_x + $smem_width + $macro_gap}] [expr {$row_top - $smem_height}] R0]

  # Keep-out beside u_smem1, under the reference strip
  # The strip above the keep-out gives the reference ports there a short
  # way around it, since no wire may cross it.
  # The keep-out cuts the TopMetal1 strap pairs that it overlaps. Its east
  # edge is moved on to the middle of the gap between two pairs, which lie
  # as the power grid stage sets them (a pair on the middle of every
  # channel), so that the pair beside it remains for the logic east of it.
  set partition_pitch [expr {double([[[find_macro u_link1] getBBox] xMin] - [[[find_macro u_link0] getBBox] xMin]) / $dbu}]
  set strap_pitch [expr {$partition_pitch / round($partition_pitch / 76.0)}]
  set channel_middle [expr {(double([[[find_macro u_link0] getBBox] xMax]) + [[[find_macro u_link1] getBBox] xMin]) / 2 / $dbu}]
  set keep_east [expr {[lindex $smem1 2] + $keepout_gap + $keepout_size}]
  set keep_east [expr {$keep_east + fmod($channel_middle + $strap_pitch / 2 - $keep_east + 100 * $strap_pitch, $strap_pitch)}]
  set keep_east [expr {round($keep_east / 0.48) * 0.48}]
  set keep_top [expr {$core_ury - $ref_strip_height}]
  set keepout [list [expr {$keep_east - $keepout_size}] [expr {$keep_top - $keepout_size}] $keep_east $keep_top]
  lassign $keepout keep_llx keep_lly keep_urx keep_ury
  if {$keep_urx > $core_urx - $east_end_width} {
    error [format "macros: the keep-out ends at %.1f um, past the east end at %.1f um" $keep_urx [expr {$core_urx - $east_end_width}]]
  }
  puts [format "macros: keep-out %.2f %.2f %.2f %.2f" {*}$keepout]

  # Keep every cell and every wire out of it
  create_blockage -region $keepout
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer \
        [expr {round($keep_llx * $dbu)}] [expr {round($keep_lly * $dbu)}] \
        [expr {round($keep_urx * $dbu)}] [expr {round($keep_ury * $dbu)}]
    }
  }
}

# Capture flops in a strip along their SRAM's pins
# A read takes about 6.5 ns of the 8 ns period, so the flop behind each
# data output may not wander off with the logic it feeds.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set flops {}
  foreach pin [$inst getITerms] {
    if {![regexp {^[AB]_DOUT} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend flops [$load getInst]
      }
    }
  }
  if {![llength $flops]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo_pins * $dbu)}]
  set depth [expr {round($capture_depth * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo - $depth}]
    set y2 [expr {[$box yMin] - $halo}]
  } else {
    set y1 [expr {[$box yMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo + $depth}]
  }
  set name capture_[lindex [split [$inst getName] ./] 0]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $y1 [$box xMax] $y2
  set group [odb::dbGroup_create $region $name]
  foreach flop $flops {
    $group addInst $flop
  }
  puts "macros: [llength $flops] capture flops of [$inst getName] held beside its pins"
}

# Rows under the macros
cut_rows

# Remove the rows inside a box given in microns, keeping the pieces beside it
proc split_rows {llx lly urx ury} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut_llx [expr {round($llx * $dbu)}]
  set cut_lly [expr {round($lly * $dbu)}]
  set cut_urx [expr {round($urx * $dbu)}]
  set cut_ury [expr {round($ury * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_lly || [$box yMin] >= $cut_ury} {
      continue
    }
    if {[$box xMax] <= $cut_llx || [$box xMin] >= $cut_urx} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set name [$row getName]
    lassign [$row getOrigin] x0 y0
    set last [expr {$x0 + [$row getSiteCount] * $step}]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_llx - $x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$x0 + (($cut_urx - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($last - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y0 $orient HORIZONTAL $east_sites $step
    }
  }
}

if {$level eq "tormentil"} {

  # Rows through the keep-out, split around it
  # The power grid keeps its straps a margin away from the keep-out, so a
  # row within that margin would have no strap over its rails there.
  split_rows [expr {$keep_llx - $keepout_strap_margin}] [expr {$keep_lly - $keepout_strap_margin}] \
    [expr {$keep_urx + $keepout_strap_margin}] [expr {$keep_ury + $keepout_strap_margin}]

  # No rows in the side halos of the SRAMs
  # A TopMetal1 strap can straddle an SRAM's side edge, where the vias of
  # the Metal1 rails and those of the SRAM's Metal5 straps would land on
  # one strap with cuts on different grids. The halo holds no cell anyway.
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      split_rows [expr {double([$box xMin]) / $dbu - $macro_halo_side}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo_side}] [expr {double([$box yMax]) / $dbu}]
    }
  }
}
