# Scan chain stitching by placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Centre of an instance, a pin or a port in microns
proc centre {object} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan stitch: no clock port found behind [[$iterm getInst] getName]"
}

# Manhattan distance between two points
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order points into a short open path from start to finish
# Nearest neighbour first, then 2-opt and Or-opt moves until none
# shortens the path. Returns the indexes of the points in path order.
proc short_path {points start finish} {
  global path_x path_y
  set count [llength $points]
  set path_x [list [lindex $start 0]]
  set path_y [list [lindex $start 1]]
  foreach point $points {
    lappend path_x [lindex $point 0]
    lappend path_y [lindex $point 1]
  }
  lappend path_x [lindex $finish 0]
  lappend path_y [lindex $finish 1]

  # Nearest neighbour
  set left {}
  for {set node 1} {$node <= $count} {incr node} {
    lappend left $node
  }
  set path {0}
  set here 0
  while {[llength $left]} {
    set best 0
    set best_length Inf
    set position 0
    foreach node $left {
      set length [hop $here $node]
      if {$length < $best_length} {
        set best_length $length
        set best $position
      }
      incr position
    }
    set here [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $here
  }
  lappend path [expr {$count + 1}]
  set last [expr {[llength $path] - 1}]

  for {set pass 0} {$pass < 20} {incr pass} {
    set better 0

    # 2-opt: reverse a stretch
    for {set i 0} {$i < $last - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {[hop $a $b] + [hop $c $d] - [hop $a $c] - [hop $b $d] > 1e-6} {
          set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
          set better 1
        }
      }
    }

    # Or-opt: move a run of one to three points elsewhere, either way round
    foreach span {1 2 3} {
      for {set i 1} {$i + $span - 1 < $last} {incr i} {
        set first [lindex $path $i]
        set end [lindex $path [expr {$i + $span - 1}]]
        set before [lindex $path [expr {$i - 1}]]
        set after [lindex $path [expr {$i + $span}]]
        set saving [expr {[hop $before $first] + [hop $end $after] - [hop $before $after]}]
        if {$saving < 1e-6} {
          continue
        }
        set rest [lreplace $path $i [expr {$i + $span - 1}]]
        set run [lrange $path $i [expr {$i + $span - 1}]]
        set best_gain 1e-6
        set best_at -1
        set best_run {}
        for {set j 0} {$j < [llength $rest] - 1} {incr j} {
          set a [lindex $rest $j]
          set b [lindex $rest [expr {$j + 1}]]
          set forward [expr {$saving - [hop $a $first] - [hop $end $b] + [hop $a $b]}]
          set backward [expr {$saving - [hop $a $end] - [hop $first $b] + [hop $a $b]}]
          if {$forward > $best_gain} {
            set best_gain $forward
            set best_at $j
            set best_run $run
          }
          if {$backward > $best_gain} {
            set best_gain $backward
            set best_at $j
            set best_run [lreverse $run]
          }
        }
        if {$best_at >= 0} {
          set path [linsert $rest [expr {$best_at + 1}] {*}$best_run]
          set better 1
        }
      }
    }

    if {!$better} {
      break
    }
  }
  return [lmap node [lrange $path 1 end-1] {expr {$node - 1}}]
}

# Manhattan distance between two nodes of the path being ordered
proc hop {a b} {
  global path_x path_y
  return [expr {abs([lindex $path_x $a] - [lindex $path_x $b]) + abs([lindex $path_y $a] - [lindex $path_y $b])}]
}

# Mean place of a list of flops
proc middle_of {flops} {
  return [list \
    [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}] \
    [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]]
}

# Split flops into groups of the given sizes by recursive bisection
proc split_flops {flops sizes axis} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set half [expr {[llength $sizes] / 2}]
  set first [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$half - 1}]]]
  if {$axis eq "auto"} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set key [expr {$span_x > $span_y ? 1 : 2}]
  } else {
    set key [expr {$axis eq "x" ? 1 : 2}]
  }
  set sorted [lsort -real -index $key $flops]
  return [concat \
    [split_flops [lrange $sorted 0 [expr {$first - 1}]] [lrange $sizes 0 [expr {$half - 1}]] $axis] \
    [split_flops [lrange $sorted $first end] [lrange $sizes $half end] $axis]]
}

# Connect an output pin to an input pin, on the output's net or a new one
proc join_pins {output input name} {
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $output connect $net
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  return $net
}

# Inputs that a net reaches, through buffers and inverters
proc reached_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} [[[$pin getInst] getMaster] getName]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $pin
      }
    }
  }
  return $found
}

# Cells and input ports that drive a net, through buffers, inverters and
# the data inputs of multiplexers
proc sources_behind {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found $bterm
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[$inst findITerm A] getNet]
      } elseif {[regexp {^sg13g2_mux2_} $master]} {
        lappend nets [[$inst findITerm A0] getNet] [[$inst findITerm A1] getNet]
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

# Count the inverters between a clock pin and its clock port
proc clock_inverted {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]} {
      return $inverted
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match "sg13g2_inv_*" [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $inverted
}

# Clock net ahead of the first inverter behind a clock pin
proc clock_before_inverter {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    if {[string match "sg13g2_inv_*" [[$inst getMaster] getName]]} {
      return [$input getNet]
    }
    set net [$input getNet]
  }
  error "scan stitch: no inverter behind [[$iterm getInst] getName]/CLK"
}

# Scan flops, each with its place and its clock
set scan_masters [dict values $scan_twin]
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [centre $inst] x y
  set domain [clock_domain [$inst findITerm CLK]]
  lappend flops [list $inst $x $y $domain]
  dict set domain_of $inst $domain
}

# Synchronizer first stages and the second stage that each alone feeds
# A first stage takes a register of another clock or a constant, alone or
# beside a port through the reset bypass of test mode, and feeds one flop
# of its own clock. It must sit just before that flop in a chain, so that
# its output never reaches any other flop, latch or port. Any constant
# counts, not only a reset synchronizer's, since keeping a constant flop
# beside its one load costs no wire.
set second_stage {}
foreach flop $flops {
  set inst [lindex $flop 0]
  set domain [lindex $flop 3]
  set loads [reached_inputs [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {![dict exists $domain_of $next] || [dict get $domain_of $next] ne $domain} {
    continue
  }
  set foreign 0
  set local 0
  foreach source [sources_behind [[$inst findITerm D] getNet]] {
    if {[string match *dbBTerm* $source]} {
      continue
    }
    if {[string match sg13g2_tie* [[$source getMaster] getName]]
        || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain)} {
      set foreign 1
    } else {
      set local 1
    }
  }
  if {$foreign && !$local} {
    dict set second_stage $inst $next
  }
}
set total [llength $flops]
puts "scan stitch: $total scan flops, [dict size $second_stage] synchronizer first stages"

# Ends of each chain
# A partition chain runs from scan_in[k] into the lockup latch in front of
# scan_out[k]. A top segment runs from the last partition's scan_out[k]
# to the top's scan_out[k].
set starts {}
set finishes {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$level eq "rxlink"} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set latch ""
    foreach pin [[$in_port getNet] getITerms] {
      if {[[[$pin getInst] getMaster] getName] eq "sg13g2_dllrq_1" && [[$pin getMTerm] getName] eq "D"} {
        set latch [$pin getInst]
      }
    }
    if {$latch eq ""} {
      error "scan stitch: no lockup latch behind scan_in\[$k\]"
    }
    lappend starts [list port $in_port [centre $in_port]]
    lappend finishes [list latch $latch [centre $out_port]]
  } else {
    set source [[find_macro u_link3] findITerm "scan_out\[$k\]"]
    if {$source eq "NULL"} {
      error "scan stitch: u_link3 has no scan_out\[$k\]"
    }
    lappend starts [list pin $source [centre $source]]
    lappend finishes [list port $out_port [centre $out_port]]
  }
}

# Equal groups, one for each chain
set sizes {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend sizes [expr {$total / $scan_chains + ($k < $total % $scan_chains)}]
}
set groups [split_flops $flops $sizes $scan_split]

# Bring each first stage into the group of its second stage, in exchange
# for the free flop there that lies nearest to it
dict for {first second} $second_stage {
  set from -1
  set to -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {[lsearch -exact -index 0 [lindex $groups $index] $first] >= 0} {
      set from $index
    }
    if {[lsearch -exact -index 0 [lindex $groups $index] $second] >= 0} {
      set to $index
    }
  }
  if {$from == $to} {
    continue
  }
  set source_group [lindex $groups $from]
  set target_group [lindex $groups $to]
  set first_position [lsearch -exact -index 0 $source_group $first]
  set first_entry [lindex $source_group $first_position]
  set best -1
  set best_length Inf
  set position 0
  foreach flop $target_group {
    set inst [lindex $flop 0]
    if {[lindex $flop 3] eq [lindex $first_entry 3] && ![dict exists $second_stage $inst]
        && $inst ni [dict values $second_stage]} {
      set length [distance [lrange $flop 1 2] [lrange $first_entry 1 2]]
      if {$length < $best_length} {
        set best $position
        set best_length $length
      }
    }
    incr position
  }
  if {$best >= 0} {
    set swapped [lindex $target_group $best]
    set target_group [lreplace $target_group $best $best $first_entry]
    set source_group [lreplace $source_group $first_position $first_position $swapped]
    lset groups $from $source_group
    lset groups $to $target_group
    continue
  }

  # No free flop of the domain in the second stage's group: take the
  # second stage into the first stage's group instead
  set second_position [lsearch -exact -index 0 $target_group $second]
  set second_entry [lindex $target_group $second_position]
  set position 0
  foreach flop $source_group {
    set inst [lindex $flop 0]
    if {[lindex $flop 3] eq [lindex $second_entry 3] && ![dict exists $second_stage $inst]
        && $inst ni [dict values $second_stage]} {
      set length [distance [lrange $flop 1 2] [lrange $second_entry 1 2]]
      if {$length < $best_length} {
        set best $position
        set best_length $length
      }
    }
    incr position
  }
  if {$best < 0} {
    # Nor in the first stage's group: take a flop of any domain from the
    # second stage's group, which may cost the chain a lockup latch
    set position 0
    foreach flop $target_group {
      set inst [lindex $flop 0]
      if {![dict exists $second_stage $inst] && $inst ni [dict values $second_stage]} {
        set length [distance [lrange $flop 1 2] [lrange $first_entry 1 2]]
        if {$length < $best_length} {
          set best $position
          set best_length $length
        }
      }
      incr position
    }
    if {$best < 0} {
      error "scan stitch: no flop to exchange for [$first getName] or [$second getName]"
    }
    set swapped [lindex $target_group $best]
    set target_group [lreplace $target_group $best $best $first_entry]
    set source_group [lreplace $source_group $first_position $first_position $swapped]
    lset groups $from $source_group
    lset groups $to $target_group
    continue
  }
  set swapped [lindex $source_group $best]
  set source_group [lreplace $source_group $best $best $second_entry]
  set target_group [lreplace $target_group $second_position $second_position $swapped]
  lset groups $from $source_group
  lset groups $to $target_group
}

# Give each group to the chain whose ends lie nearest its middle
set chain_of_group {}
set free {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend free $k
}
foreach group $groups {
  set middle [middle_of $group]
  set best ""
  set best_distance Inf
  foreach k $free {
    set length [expr {[distance [lindex $starts $k 2] $middle] + [distance [lindex $finishes $k 2] $middle]}]
    if {$length < $best_distance} {
      set best $k
      set best_distance $length
    }
  }
  set free [lsearch -all -inline -not -exact $free $best]
  lappend chain_of_group $best
}

# Order and stitch each chain
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set report [open $build/scan_chains.txt w]
set added_lockups 0
set wire 0.0
foreach group $groups k $chain_of_group {
  set start [lindex $starts $k]
  set finish [lindex $finishes $k]

  # Flops of each clock
  set members_of {}
  set point_of {}
  foreach flop $group {
    lassign $flop inst x y domain
    if {$domain ni $scan_domains} {
      error "scan stitch: clock $domain is not among the scan domains $scan_domains"
    }
    dict lappend members_of $domain $flop
    dict set point_of $inst [list $x $y]
  }

  # End on the last clock of the settings
  set own_domain [lindex $scan_domains end]
  if {![dict exists $members_of $own_domain]} {
    error "scan stitch: chain $k has no $own_domain flop to end on"
  }

  # Order the chain's own clock from its start to its finish
  set members [dict get $members_of $own_domain]
  set order [short_path [lmap flop $members {lrange $flop 1 2}] [lindex $start 2] [lindex $finish 2]]
  set path [lmap index $order {lindex $members $index 0}]
  set runs [list [list $own_domain $path]]

  # Take the other clocks in one detour from that path
  # The detour leaves the path where it adds the least wire, but never
  # between a first stage and its second stage, and never after the last
  # flop, so that the chain still ends on its own clock.
  set others [lmap domain $scan_domains {expr {$domain ne $own_domain && [dict exists $members_of $domain] ? $domain : [continue]}}]
  if {[llength $others]} {
    set detour [concat {*}[lmap domain $others {dict get $members_of $domain}]]
    set middle [middle_of $detour]

    set position_of {}
    set position 0
    foreach inst $path {
      dict set position_of $inst $position
      incr position
    }
    set barred {}
    dict for {first second} $second_stage {
      if {[dict exists $position_of $first] && [dict exists $position_of $second]} {
        set low [expr {min([dict get $position_of $first], [dict get $position_of $second])}]
        set high [expr {max([dict get $position_of $first], [dict get $position_of $second])}]
        for {set cut [expr {$low + 1}]} {$cut <= $high} {incr cut} {
          dict set barred $cut 1
        }
      }
    }

    set best -1
    set best_length Inf
    for {set cut 0} {$cut < [llength $path]} {incr cut} {
      if {[dict exists $barred $cut]} {
        continue
      }
      set before [expr {$cut ? [dict get $point_of [lindex $path [expr {$cut - 1}]]] : [lindex $start 2]}]
      set after [dict get $point_of [lindex $path $cut]]
      set length [expr {[distance $before $middle] + [distance $middle $after] - [distance $before $after]}]
      if {$length < $best_length} {
        set best $cut
        set best_length $length
      }
    }
    if {$best < 0} {
      error "scan stitch: chain $k has no place for its detour"
    }

    # Order each other clock from where the detour leaves to where it returns
    set here [expr {$best ? [dict get $point_of [lindex $path [expr {$best - 1}]]] : [lindex $start 2]}]
    set back [dict get $point_of [lindex $path $best]]
    set runs {}
    if {$best > 0} {
      lappend runs [list $own_domain [lrange $path 0 [expr {$best - 1}]]]
    }
    foreach domain $others next [lrange $others 1 end] {
      set members [dict get $members_of $domain]
      set target $back
      if {$next ne ""} {
        set target [middle_of [dict get $members_of $next]]
      }
      set order [short_path [lmap flop $members {lrange $flop 1 2}] $here $target]
      set chain [lmap index $order {lindex $members $index 0}]
      lappend runs [list $domain $chain]
      set here [dict get $point_of [lindex $chain end]]
    }
    lappend runs [list $own_domain [lrange $path $best end]]
  }

  set here [lindex $start 2]
  set driver [lindex $start 1]
  set previous ""
  set elements [list [$driver getName]]
  set count 0
  foreach run $runs {
    lassign $run domain chain

    # Put falling-edge flops at the head of the run
    # A falling-edge flop after a rising-edge one of the same clock takes
    # that flop's new bit in the same cycle and loses a shift position.
    set falling [lmap inst $chain {expr {[clock_inverted [$inst findITerm CLK]] ? $inst : [continue]}}]
    if {[llength $falling]} {
      set chain [concat $falling [lmap inst $chain {expr {$inst in $falling ? [continue] : $inst}}]]
    }

    # Each first stage just before its second stage
    foreach inst $chain {
      if {[dict exists $second_stage $inst]} {
        set chain [lsearch -all -inline -not -exact $chain $inst]
        set chain [linsert $chain [lsearch -exact $chain [dict get $second_stage $inst]] $inst]
      }
    }

    # Lockup latch at a change of clock, clocked by the run before
    if {$previous ne ""} {
      set name "scan_lockup_${k}_$domain"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      $latch setLocation {*}[lrange [$previous getLocation] 0 1]
      $latch setPlacementStatus PLACED
      $tie setLocation {*}[lrange [$previous getLocation] 0 1]
      $tie setPlacementStatus PLACED
      join_pins [$previous findITerm Q] [$latch findITerm D] "${name}_d"
      # Open the latch behind a falling-edge flop while the clock is low
      # That flop already hands its bit over half a cycle ahead of the next
      # run's edge. Clocked through the flop's inverter, the latch would
      # open on the rising edge and race the next run's later clock tree.
      if {[clock_inverted [$previous findITerm CLK]]} {
        [$latch findITerm GATE_N] connect [clock_before_inverter [$previous findITerm CLK]]
      } else {
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      }
      join_pins [$tie findITerm L_HI] [$latch findITerm RESET_B] "${name}_high"
      set driver [$latch findITerm Q]
      lappend elements [$latch getName]
      incr added_lockups
    }

    foreach inst $chain {
      set input [$inst findITerm SCD]
      if {[string match *dbBTerm* $driver]} {
        $input connect [$driver getNet]
      } else {
        join_pins $driver $input "scan_${k}_[incr count]"
      }
      set wire [expr {$wire + [distance $here [centre $inst]]}]
      set here [centre $inst]
      set driver [$inst findITerm Q]
      set previous $inst
      lappend elements [$inst getName]
    }
  }

  # Close the chain into its lockup latch or onto the output port
  set wire [expr {$wire + [distance $here [lindex $finish 2]]}]
  if {[lindex $finish 0] eq "latch"} {
    set latch [lindex $finish 1]
    join_pins $driver [$latch findITerm D] "scan_${k}_end"
    lappend elements [$latch getName]
  } else {
    set port [lindex $finish 1]
    $port disconnect
    set net [$driver getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_${k}_end"]
      $driver connect $net
    }
    $port connect $net
    lappend elements [$port getName]
  }
  puts $report "chain $k [llength $group] [join $elements { }]"
}
close $report
puts [format "scan stitch: %d chains of %d to %d flops, %d lockup latches added, %.0f um of stitching by placement" \
  $scan_chains [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $added_lockups $wire]
