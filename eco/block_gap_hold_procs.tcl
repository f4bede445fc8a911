# Block interval ECO: routing around held wires
#
# The router moves the wires of nets that it was not asked to route, to
# make room for those that it was. These procedures route the open nets of
# the layout in a scratch session (eco/block_gap_hold.tcl) on a copy of the
# layout in which every routed net is a special net of its exact shapes
# (scripts/eco_hold.py), and encode the open nets' wiring into the layout.
# ::hold_start names the layout whose wires knew every cell of their time;
# a routed net whose wires lie over a cell that it lacks is routed again.

# Boxes, in database units and grown by the margin in um, of the faults of
# the router's report that name an open net
proc fault_boxes {report open_list margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set open {}
  set file [open $open_list]
  foreach name [split [string trim [read $file]] \n] {
    dict set open $name 1
  }
  close $file
  set boxes {}
  set file [open $report]
  set sources {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source] && [dict exists $open [string range $source 4 end]]} {
          lappend boxes [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
            [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
          break
        }
      }
    }
  }
  close $file
  return $boxes
}

# Cells whose box meets a fault of the router's report that names an open net
proc cells_at_faults {report open_list} {
  set block [ord::get_db_block]
  set boxes [fault_boxes $report $open_list 0.0]
  set cells {}
  if {![llength $boxes]} {
    return $cells
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach fault $boxes {
      lassign $fault x1 y1 x2 y2
      if {[$box xMin] <= $x2 && $x1 <= [$box xMax] && [$box yMin] <= $y2 && $y1 <= [$box yMax]} {
        lappend cells [$inst getName]
        break
      }
    }
  }
  return $cells
}

# Route the open nets with every routed net held as it is
# A scratch session routes the open nets on a copy of the layout whose
# routed nets are fixed shapes (eco/block_gap_hold.tcl), and their wiring
# is written into this layout. The held wires of a net with a non-default
# rule are drawn wide enough to keep the rule's spacing, and those of the
# nets that ::hold_shield lists (when it is set) one track wider on each
# side. Returns the number of nets routed.
proc route_held {tag} {
  global build platform
  set block [ord::get_db_block]
  set layout $build/${tag}_hold_layout.def
  set held $build/${tag}_hold_in.def
  set routed $build/${tag}_hold_out.def
  set open $build/${tag}_hold_open.txt
  set wiring $build/${tag}_hold_wiring.txt
  set released $build/${tag}_hold_released.txt
  set free $build/${tag}_hold_free.txt
  write_def $layout

  # A pin of a cell that keeps its place can be walled in by held wires
  # that its own old wire had passed; the router names such pins, and the
  # next try takes up the wires beside them too.
  # Where the router leaves faults on open nets, the held wires crowd it:
  # the next try also takes up every wire within 3 um of those faults.
  set walled {}
  set boxes {}
  set clear $build/${tag}_hold_clear.txt
  for {set try 1} {1} {incr try} {
    set file [open $free w]
    puts -nonewline $file [join [concat $walled {{}}] \n]
    close $file
    set file [open $clear w]
    puts -nonewline $file [join [concat $boxes {{}}] \n]
    close $file
    set shield {}
    if {[info exists ::hold_shield]} {
      set shield [list --shield $::hold_shield]
    }
    puts [exec python3 scripts/eco_hold.py hold --def $layout --start $::hold_start \
      --lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
      --out $held --open $open --released $released --free $free --clear $clear {*}$shield 2>@1]
    if {[file size $open] == 0} {
      puts "route: no net to route"
      return 0
    }
    set log $build/${tag}_hold_$try.log
    puts "route: routing the open nets in a scratch session, try $try, log $log"
    exec env HOLD_IN=$held HOLD_OUT=$routed HOLD_DRC=$build/${tag}_hold_drc.rpt HOLD_OPEN=$open \
      THREADS=[thread_count] tools/layout_run.sh eco/block_gap_hold.tcl $log >/dev/null 2>@1
    set file [open $log]
    set text [read $file]
    close $file
    set more {}
    foreach {line list} [regexp -all -inline -line {DRT-9911\] .* walled in .*: (.*)$} $text] {
      foreach pin [split $list] {
        set cell [join [lrange [split [string trim $pin ,] /] 0 end-1] /]
        if {$cell ne "" && $cell ni $walled && $cell ni $more} {
          lappend more $cell
        }
      }
    }
    # Cells under the faults that the router left on open nets, whose pins
    # the held wires crowd; where pins were walled in, the router gave up
    # early, and its faults say nothing yet
    set faults {}
    if {![llength $more]} {
      foreach cell [cells_at_faults $build/${tag}_hold_drc.rpt $open] {
        if {$cell ni $walled} {
          lappend more $cell
        }
      }
      set faults [fault_boxes $build/${tag}_hold_drc.rpt $open 3.0]
    }
    if {![llength $more] && ![llength $faults]} {
      break
    }
    if {$try == 4} {
      error "route: pins still walled in or crowded, or faults left, after $try tries: $more [llength $faults] faults"
    }
    puts "route: [llength $more] cells with walled-in or crowded pins, [llength $faults] faults of open nets: $more"
    set walled [concat $walled $more]
    set boxes [concat $boxes $faults]
  }
  puts [exec python3 scripts/eco_hold.py take --def $routed --held $held --open $open --out $wiring 2>@1]

  # Take up the wires that lay over new cells, which the scratch session
  # routed again
  set file [open $released]
  foreach name [split [string trim [read $file]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "route: $released names $name, which has no wiring in the layout"
    }
    odb::dbWire_destroy [$net getWire]
  }
  close $file
  set count [encode_wiring $wiring {}]
  puts "route: wiring of $count nets taken from the scratch session"

  # The wires of every net now know every cell: the next call holds them
  # against the cells that come after this one
  set ::hold_start $build/${tag}_hold_done.def
  write_def $::hold_start
  return $count
}

# Route the open nets with the routed nets held, and mend antennas
# The held routes are not those that the global routes foresaw, so the
# antenna repair runs on the detailed wires, with diodes alone and no
# margin, so that only the nets over the ratio change: it puts diodes
# beside their gates, the diodes are placed alone in rows cleared of fill,
# and the nets that they join are routed again the same way, up to three
# times. Returns the number of nets routed.
proc route_held_clean {tag} {
  global build diode_cell fill_cells
  set count [route_held $tag]
  for {set round 1} {1} {incr round} {
    set antennas [check_antennas -report_file $build/${tag}_antenna.rpt]
    if {$antennas == 0 || $round > 3} {
      break
    }
    set before [note_cells]
    remove_fillers
    repair_antennas $diode_cell -diode_only
    set added [changed_cells $before]
    place_only $added
    filler_placement $fill_cells
    global_connect
    puts "route: $antennas antenna violations, [llength $added] diodes added, try $round"
    incr count [route_held ${tag}_antenna$round]
  }
  return $count
}
# Encode wiring from a file of encoder commands (scripts/eco_restore.py or scripts/eco_hold.py)
# into the layout, for the nets of the dictionary $only (every net when it
# is empty). Each net's wires must have been taken up. Returns the count.
proc encode_wiring {path only} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $path]
  set count 0
  set skip 0
  set encoder ""
  while {[gets $file line] >= 0} {
    set words [split $line]
    set command [lindex $words 0]
    if {$command eq "net"} {
      set skip [expr {[dict size $only] && ![dict exists $only [lindex $words 1]]}]
    }
    if {$skip || $command eq ""} {
      continue
    }
    switch -- $command {
      net {
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
          error "eco: $path names net [lindex $words 1], which the layout does not hold"
        }
        if {[$net getWire] ne "NULL"} {
          error "eco: net [lindex $words 1] still holds wiring"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        incr count
      }
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {$layer eq "NULL"} {
          error "eco: no layer [lindex $words 1]"
        }
        if {[lindex $words 2] eq "-"} {
          $encoder newPath $layer ROUTED
        } else {
          set rule [$block findNonDefaultRule [lindex $words 2]]
          if {$rule eq "NULL"} {
            error "eco: no rule [lindex $words 2]"
          }
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        }
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      via {
        set via [$block findVia [lindex $words 1]]
        if {$via ne "NULL"} {
          $encoder addVia $via
        } else {
          set via [$tech findVia [lindex $words 1]]
          if {$via eq "NULL"} {
            error "eco: no via [lindex $words 1]"
          }
          $encoder addTechVia $via
        }
      }
      rect {
        $encoder addRect {*}[lrange $words 1 4]
      }
      end {
        $encoder end
      }
      default {
        error "eco: $path has a line that is not read: $line"
      }
    }
  }
  close $file
  return $count
}

# Take up the wires of the named nets
proc take_up_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Sources of each fault of a router's report, as lists of names: net:NAME
# gives the net's name, any other source is given as it stands
proc fault_sources {report} {
  set faults {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      lappend faults [lmap source [split [string trim $sources]] {
        expr {[string match net:* $source] ? [string range $source 4 end] : $source}
      }]
    }
  }
  close $file
  return $faults
}
