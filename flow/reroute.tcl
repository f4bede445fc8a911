# Edits on a routed layout, and the routes that they take again

# Note every cell's master, place and nets
proc note_cells {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        lappend nets [[$pin getNet] getName]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $before
}

# Route again the nets of every cell that was added, removed, resized or
# moved since note_cells gave $before, inside a session that
# global_route -start_incremental opened with the fill taken out of the
# rows. Fills the rows again and routes in detail. Returns the number of
# nets routed again.
proc route_changed_nets {before} {
  global fill_cells route_iterations
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} {
      dict unset before $name
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        dict set touched [[$pin getNet] getName] 1
      }
    }
    dict unset before $name
  }
  dict for {name record} $before {
    foreach net [lindex $record 2] {
      dict set touched $net 1
    }
  }

  # Take their wires up and route them again
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  return $rerouted
}
