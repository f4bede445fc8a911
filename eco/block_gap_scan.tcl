# Block interval ECO: scan stitch of the new flops

source flow/setup.tcl
load_stage place
set block [ord::get_db_block]
set released $::env(RELEASED_DIR)
set scan_masters [dict values $scan_twin]
set length_tolerance 0.03

# Clock port behind a clock pin, through buffers and clock gates
proc clock_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach input {CLK A} {
          if {[$inst findITerm $input] ne "NULL"} {
            set next [[$inst findITerm $input] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Centre of an instance in microns
proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Whether a flop's output reaches a pin through buffers and inverters alone
# A synchronizer's first stage feeds its second stage so, and the chain
# keeps the two together.
proc feeds {from to} {
  set nets [list [[$from findITerm Q] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {$pin eq [$to findITerm D]} {
        return 1
      }
      set inst [$pin getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# Released chains
set chains {}
set file [open $released/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^chain (\d+) (\d+) (.*)$} $line -> k count elements]} {
    error "scan: unparsed line in $released/scan_chains.txt: $line"
  }
  lappend chains [list $k $count [split $elements " "]]
}
close $file
if {[llength $chains] != $scan_chains} {
  error "scan: $released/scan_chains.txt lists [llength $chains] chains, not $scan_chains"
}

# New flops: scan flops with no scan input yet
set new_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] eq "NULL"} {
    if {[clock_port [$inst findITerm CLK]] ne "clk"} {
      error "scan: new flop [$inst getName] is not clocked by clk"
    }
    lappend new_flops $inst
  }
}

# Length cap that keeps every chain within the tolerance of the new mean
set total [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]]
set mean [expr {double($total + [llength $new_flops]) / $scan_chains}]
set cap [expr {int(floor($mean * (1.0 + $length_tolerance)))}]
set floor [expr {int(ceil($mean * (1.0 - $length_tolerance)))}]
foreach chain $chains {
  if {[lindex $chain 1] < $floor} {
    error "scan: chain [lindex $chain 0] of [lindex $chain 1] flops is already under $floor"
  }
}

# Spread the new flops: no chain takes more than its share and two
set share [expr {[llength $new_flops] / $scan_chains + 2}]
puts "scan: [llength $new_flops] new flops, chains of up to $cap flops, at most $share new flops a chain"

# Consecutive clk flops of each chain, with their places
set pairs {}
set index 0
foreach chain $chains {
  set elements [lindex $chain 2]
  for {set at 1} {$at < [llength $elements] - 2} {incr at} {
    set first [$block findInst [lindex $elements $at]]
    set second [$block findInst [lindex $elements $at+1]]
    if {$first eq "NULL" || $second eq "NULL"
        || [[$first getMaster] getName] ni $scan_masters || [[$second getMaster] getName] ni $scan_masters} {
      continue
    }
    if {[clock_port [$first findITerm CLK]] ne "clk" || [clock_port [$second findITerm CLK]] ne "clk"} {
      continue
    }
    lappend pairs [list $index $first $second [centre $first] [centre $second]]
  }
  incr index
}

# Insert each new flop where it adds the least wire
set added_to {}
set inserted {}
set touched {}
foreach inst $new_flops {
  set here [centre $inst]
  set costs {}
  set position 0
  foreach pair $pairs {
    lassign $pair index first second a b
    set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
    lappend costs [list $cost $position]
    incr position
  }
  set done 0
  foreach entry [lsort -real -index 0 $costs] {
    lassign $entry cost position
    lassign [lindex $pairs $position] index first second
    set chain [lindex $chains $index]
    set added [expr {[dict exists $added_to $index] ? [dict get $added_to $index] : 0}]
    if {[lindex $chain 1] + 1 > $cap || $added + 1 > $share || [feeds $first $second]} {
      continue
    }

    # Take the second flop's scan input, and feed the second flop
    if {[[$inst findITerm Q] getNet] eq "NULL"} {
      [$inst findITerm Q] connect [odb::dbNet_create $block "eco_block_gap_scan_[llength $inserted]"]
    }
    set scan_input [$second findITerm SCD]
    set net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $net
    $scan_input connect [[$inst findITerm Q] getNet]
    dict set touched [$net getName] 1
    dict set touched [[[$inst findITerm Q] getNet] getName] 1

    # Record the chain
    set elements [lindex $chain 2]
    set at [lsearch -exact $elements [$second getName]]
    set elements [linsert $elements $at [$inst getName]]
    lset chains $index [list [lindex $chain 0] [expr {[lindex $chain 1] + 1}] $elements]
    dict incr added_to $index

    # The pair is now first-new and new-second
    set pairs [lreplace $pairs $position $position \
      [list $index $first $inst [centre $first] $here] [list $index $inst $second $here [centre $second]]]
    lappend inserted [format "%s chain %d, %.1f um" [$inst getName] [lindex $chain 0] $cost]
    set done 1
    break
  }
  if {!$done} {
    error "scan: no place in any chain for [$inst getName]"
  }
}
foreach line $inserted {
  puts "scan: $line"
}

# Write the chains as the stitch does
set file [open $build/scan_chains.txt w]
foreach chain $chains {
  puts $file "chain [lindex $chain 0] [lindex $chain 1] [join [lindex $chain 2] { }]"
}
close $file
set lengths [lmap chain $chains {lindex $chain 1}]
puts [format "scan: %d new flops stitched, %d chains of %d to %d flops (mean %.1f)" [llength $new_flops] \
  [llength $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean]

set file [open $build/scan_touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
save_stage scan
