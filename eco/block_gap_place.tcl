# Block interval ECO: placement of the new cells

source flow/setup.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source eco/block_gap_procs.tcl
load_stage cone
set block [ord::get_db_block]

# Take the fill out of the rows
remove_fillers

# Area for the new flops, in um
# The register file fills the rows west of the SRAMs, and the channel
# between u_tmem1 and u_tmem0 east of it has gaps too short for a scan
# flop. Seeded at the centroids of their connections, the interval
# counter's flops were legalized over a millimetre of the band, and its
# paths missed setup by 1 ns. The flops are now seeded in the free rows
# between the halos of u_tmem0 and u_tmem1 and those of u_tmem2 and
# u_tmem3, beside the top sequencer that sends the block count, and the
# gates follow them.
set flop_area {895 2240 935 2680}

# Area for the gates of the read data and the TAP, in um
# The gates that feed only core_rdata and dr_shift join the register
# file's address decode and the TAP. Placed at their centroids, between
# the register file and the new flops, they drew the address nets out
# of the register file and the transfer's 8 ns bound was missed.
set read_area {52 2294 260 2520}

# Put each new cell at the centroid of its connections, inside the area
# that the dictionary gives for it, if any
proc place_at_centroids {cells {areas {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set places [centroid_places $cells]
  foreach inst $cells {
    lassign [dict get $places $inst] x y
    if {[dict exists $areas $inst]} {
      lassign [lmap value [dict get $areas $inst] {expr {$value * $dbu}}] left bottom right top
      set x [expr {min(max($x, $left), $right)}]
      set y [expr {min(max($y, $bottom), $top)}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
}

set cells [new_cells cone_cells]
set flops [lmap inst $cells {expr {[$inst getMaster] in [lmap name [dict values $scan_twin] {[ord::get_db] findMaster $name}] ? $inst : [continue]}}]
set gates [lmap inst $cells {expr {$inst in $flops ? [continue] : $inst}}]
place_at_centroids $gates
place_at_centroids $flops [dict create {*}[concat {*}[lmap inst $flops {list $inst $flop_area}]]]
set before {}
foreach inst $cells {
  dict set before [$inst getName] [$inst getLocation]
}

# Legalize the new flops first, then the gates at the centroids that the flops give
foreach inst $gates {
  $inst setPlacementStatus LOCKED
}
place_only $flops

# Join each new flop's reset and scan enable
# Each pin joins the net of the nearest existing register of the same clock
# and reset whose net still has room under the fanout limit.
set neighbours {}
set file [open $build/cone_neighbours.txt]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set neighbours [lindex $fields 0] [lrange $fields 1 end]
}
close $file
set touched {}
foreach inst $flops {
  set here [inst_centre $inst]
  set candidates {}
  foreach name [dict get $neighbours [$inst getName]] {
    set other [$block findInst $name]
    set there [inst_centre $other]
    lappend candidates [list [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}] $other]
  }
  set candidates [lsort -real -index 0 $candidates]
  foreach pin_name {RESET_B SCE} {
    set chosen NULL
    foreach candidate $candidates {
      set net [[[lindex $candidate 1] findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set sinks [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
      if {$sinks < $fanout_limit} {
        set chosen $net
        break
      }
    }
    if {$chosen eq "NULL"} {
      error "place: no $pin_name net of a register like [$inst getName] has room for it"
    }
    [$inst findITerm $pin_name] connect $chosen
    dict set touched [$chosen getName] 1
  }
}

# Give the new flops clock buffers of their own
# Joined to the leaf nets of registers like them, which had no room near
# the flops, the new clock pins lay up to 800 um from their leaf buffers,
# and sign-off read their clock edges at 294 ps against its 150 ps. The
# flops go in groups of up to the fanout limit, the westmost flop left and
# those nearest it, and each group gets the strongest of the leaf buffers'
# cells, fed from the nearest net above a leaf buffer that has room. With
# the leaf buffers' usual cell one group still read 207 ps; with smaller
# groups the buffers were fed from up to 600 um away, and setup lost
# 1.8 ns to the later clock. With sg13g2_buf_8, the strongest leaf cell,
# one flop's clock edge still read 153.4 ps at the typical corner;
# sg13g2_buf_16 brings every clock edge of the ECO within the limit.
set clock_buffer_cell sg13g2_buf_16
set leaves {}
foreach names [dict values $neighbours] {
  foreach name $names {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [[$pin getInst] findITerm A] ne "NULL"} {
        dict set leaves [$pin getInst] 1
      }
    }
  }
}
set waiting [lsort -command {apply {{a b} {expr {[lindex [inst_centre $a] 0] < [lindex [inst_centre $b] 0] ? -1 : 1}}}} $flops]
set clock_buffers {}
while {[llength $waiting]} {
  set seed [inst_centre [lindex $waiting 0]]
  set by_distance [lsort -real -index 0 [lmap inst $waiting {
    set here [inst_centre $inst]
    list [expr {abs([lindex $here 0] - [lindex $seed 0]) + abs([lindex $here 1] - [lindex $seed 1])}] $inst
  }]]
  set group [lmap item [lrange $by_distance 0 [expr {$fanout_limit - 1}]] {lindex $item 1}]
  set waiting [lmap item [lrange $by_distance $fanout_limit end] {lindex $item 1}]
  set middle_x [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [inst_centre $inst] 0}]] / [llength $group]}]
  set middle_y [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [inst_centre $inst] 1}]] / [llength $group]}]
  set feeds [lsort -real -index 0 [lmap leaf [dict keys $leaves] {
    set there [inst_centre $leaf]
    list [expr {abs([lindex $there 0] - $middle_x) + abs([lindex $there 1] - $middle_y)}] $leaf
  }]]
  set parent NULL
  foreach item $feeds {
    set leaf [lindex $item 1]
    set net [[$leaf findITerm A] getNet]
    if {[llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]] < $fanout_limit} {
      set parent $net
      break
    }
  }
  if {$parent eq "NULL"} {
    error "place: no net above a clock leaf buffer has room for another buffer"
  }
  set index [llength $clock_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer_cell] "eco_block_gap_clkbuf$index"]
  set net [odb::dbNet_create $block "eco_block_gap_clknet$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach inst $group {
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation [expr {int($middle_x - [[$buffer getMaster] getWidth] / 2)}] [expr {int($middle_y - [[$buffer getMaster] getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  lappend clock_buffers $buffer
  dict set touched [$parent getName] 1
  puts [format "place: clock buffer %d for %d new flops, fed from %s %.0f um away" $index [llength $group] [$parent getName] \
    [expr {[lindex $item 0] / double([$block getDbUnitsPerMicron])}]]
}
global_connect
set cells [concat $cells $clock_buffers]

# Find the registers that each new gate feeds through new gates
proc fed_registers {inst} {
  global fed new_gate
  if {[dict exists $fed $inst]} {
    return [dict get $fed $inst]
  }
  dict set fed $inst {}
  set names {}
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$pin getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set other [$sink getInst]
      if {[dict exists $new_gate $other]} {
        lappend names {*}[fed_registers $other]
      } else {
        lappend names [$other getName]
      }
    }
  }
  dict set fed $inst [lsort -unique $names]
  return [dict get $fed $inst]
}
set fed {}
set new_gate {}
foreach inst $gates {
  dict set new_gate $inst 1
}
set areas {}
foreach inst $gates {
  set names [fed_registers $inst]
  if {[llength $names] && [llength [lsearch -all -inline -not -regexp $names {^u_regif\.core_rdata|^u_tap\.dr_shift}]] == 0} {
    dict set areas $inst $read_area
  }
}
puts "place: [dict size $areas] of [llength $gates] new gates feed only the read data or the TAP"

# Place the gates at the centroids that the placed flops give
foreach inst $gates {
  $inst setPlacementStatus PLACED
}
place_at_centroids $gates $areas
set locked [place_only [concat $gates $clock_buffers]]

# Note every new cell for the later stages
set file [open $build/place_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $build/place_cells.txt w]
puts $file [join [lmap inst $cells {$inst getName}] \n]
close $file

# Report the moves from the first centroids
set dbu [$block getDbUnitsPerMicron]
set moves {}
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lassign $place x y
    lassign [$inst getLocation] new_x new_y
    lappend moves [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
  }
}
puts [format "place: %d new cells legalized, %d flops first, with %d cells locked; %.1f um from the first centroids on average and %.1f um at most" \
  [llength $moves] [llength $flops] $locked [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
check_placement
save_stage place
