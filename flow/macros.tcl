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

  # Macro row under the reference strip
  set row_top [expr {$core_ury - $ref_strip_height}]
  set smem_width [expr {double([[[find_macro u_smem0] getMaster] getWidth]) / $dbu}]
  set smem_height [macro_height u_smem0]
  set tp_width [expr {double([[[find_macro u_tmem0] getMaster] getWidth]) / $dbu}]
  set tp_height [macro_height u_tmem0]

  # S SRAMs at the middle, unless the 2P pairs and the west end need them further east
  set smem_x [expr {($core_llx + $core_urx) / 2 - $smem_width - $macro_gap / 2}]
  set tp_x [expr {$smem_x - $group_gap - 2 * $tp_width - $macro_gap}]
  set shift [expr {max(0.0, $core_llx + $west_end_width - $tp_x)}]
  set smem_x [expr {$smem_x + $shift}]
  set tp_x [expr {$tp_x + $shift}]
  if {$shift > 0} {
    puts [format "macros: S SRAMs %.1f um east of the middle to leave the west end %.1f um" $shift $west_end_width]
  }

  # 2P SRAMs as two facing pairs around the transform band
  foreach {upper lower} {u_tmem0 u_tmem1 u_tmem2 u_tmem3} {
    place_one $upper $tp_x [expr {$row_top - $tp_height}] R0
    place_one $lower $tp_x [expr {$row_top - 2 * $tp_height - $xform_band_height}] MX
    set tp_x [expr {$tp_x + $tp_width + $macro_gap}]
  }

  # S SRAMs side by side, pins facing south onto the broadcast
  place_one u_smem0 $smem_x [expr {$row_top - $smem_height}] R0
  set smem1 [place_one u_smem1 [expr {$smem_x + $smem_width + $macro_gap}] [expr {$row_top - $smem_height}] R0]

  # Keep-out beside u_smem1, top aligned with it
  set keepout [list [expr {[lindex $smem1 2] + $keepout_gap}] [expr {[lindex $smem1 3] - $keepout_size}] \
    [expr {[lindex $smem1 2] + $keepout_gap + $keepout_size}] [lindex $smem1 3]]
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

# Rows through the keep-out, split around it
if {$level eq "tormentil"} {
  set cut_llx [expr {round($keep_llx * $dbu)}]
  set cut_urx [expr {round($keep_urx * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($keep_lly * $dbu) || [$box yMin] >= round($keep_ury * $dbu)} {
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
