# Block interval ECO: shared procedures

# Centre of an instance in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Put each new cell at the centroid of its connections
# Clock, reset and scan pins are left out, and so are nets of the new
# cells alone until a neighbour has a place. Returns the cells' places.
proc centroid_places {cells} {
  set new {}
  foreach inst $cells {
    dict set new $inst 1
  }
  set place {}
  set fixed {}
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      if {![dict exists $fixed $net]} {
        set points {}
        foreach other [$net getITerms] {
          if {![dict exists $new [$other getInst]] && [[$other getInst] isPlaced]} {
            lappend points [inst_centre [$other getInst]]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        dict set fixed $net $points
      }
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![dict exists $fixed $net]} {
          continue
        }
        set points [dict get $fixed $net]
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell ne $inst && [dict exists $place $cell]} {
            lappend points [dict get $place $cell]
          }
        }
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count} {
        dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    set place $next
  }
  foreach inst $cells {
    if {![dict exists $place $inst]} {
      error "eco: [$inst getName] has no placed connection"
    }
  }
  return $place
}

# Cells that earlier stages created, from their lists in the build folder
proc new_cells {lists} {
  global build
  set block [ord::get_db_block]
  set cells {}
  foreach list $lists {
    set file [open $build/$list.txt]
    foreach name [split [string trim [read $file]] \n] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: $build/$list.txt names $name, which the layout does not hold"
      }
      lappend cells $inst
    }
    close $file
  }
  return $cells
}

# Legalize the given cells alone
# Every other placed cell is locked while the placer runs, and placed
# again after it, so that nothing else moves.
proc place_only {cells} {
  set block [ord::get_db_block]
  set movable {}
  foreach inst $cells {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# Cells added or resized since note_cells gave $before
proc changed_cells {before} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Mark every cell but the given ones dont_touch and lock it in place, and
# mark every net that none of them joins, so that a repair sizes, buffers
# and moves only those; returns what was marked, for release_cells
# Repair shifts placed neighbours to make room for its buffers even with
# cell moves turned off, so the kept cells are locked as well.
proc keep_all_but {cells} {
  set free {}
  set open_nets {}
  foreach inst $cells {
    dict set free $inst 1
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        dict set open_nets [$pin getNet] 1
      }
    }
  }
  set kept {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free $inst]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $open_nets $net] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  return [list $kept $locked]
}

# Clear the marks and locks that keep_all_but set
proc release_cells {marks} {
  lassign $marks kept locked
  foreach object $kept {
    $object setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
