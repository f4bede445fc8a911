# Pin placement from the pin order file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_llx [expr {double([$die xMin]) / $dbu}]
set die_lly [expr {double([$die yMin]) / $dbu}]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

# Read the groups in file order
set groups {}
set lines 0
set file [open $pin_file]
while {[gets $file line] >= 0} {
  incr lines
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set ports [lassign $line edge stretch]
  if {$edge ni {north south west east} || [llength $ports] == 0} {
    error "pins: $pin_file line $lines is not an edge, a stretch and ports"
  }
  foreach port $ports {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend groups [list $edge $stretch] "$bus\[$bit\]"
      }
    } else {
      dict lappend groups [list $edge $stretch] $port
    }
  }
}
close $file

# Spread each group evenly over its stretch, snapped to the layer's tracks
set placed {}
dict for {key ports} $groups {
  lassign $key edge stretch
  if {$edge in {north south}} {
    set low $die_llx
    set high $die_urx
    set layer $pin_layer_vertical
  } else {
    set low $die_lly
    set high $die_ury
    set layer $pin_layer_horizontal
  }
  if {$stretch eq "*"} {
    set from [expr {$low + $pin_corner_keepout}]
    set to [expr {$high - $pin_corner_keepout}]
  } elseif {[regexp {^([\d.]+):([\d.]+)$} $stretch -> first last]} {
    set from [expr {$low + $first * ($high - $low)}]
    set to [expr {$low + $last * ($high - $low)}]
  } else {
    set box [[find_macro $stretch] getBBox]
    if {$edge in {north south}} {
      set from [expr {double([$box xMin]) / $dbu}]
      set to [expr {double([$box xMax]) / $dbu}]
    } else {
      set from [expr {double([$box yMin]) / $dbu}]
      set to [expr {double([$box yMax]) / $dbu}]
    }
  }
  set pitch [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $pitch / 2}]
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: $pin_file names $port, which $level does not have"
    }
    if {[dict exists $placed $port]} {
      error "pins: $pin_file places $port twice"
    }
    switch $edge {
      north {set location [list $position $die_ury]}
      south {set location [list $position $die_lly]}
      west  {set location [list $die_llx $position]}
      east  {set location [list $die_urx $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    dict set placed $port $edge
    set position [expr {$position + $pitch}]
  }
  puts [format "pins: %3d on the %s edge from %.1f to %.1f um" [llength $ports] $edge $from $to]
}

# Every signal port must have its place
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: $pin_file leaves out [$bterm getName]"
  }
}
