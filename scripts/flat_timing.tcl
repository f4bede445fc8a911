# Flat timing of the top with its partitions

foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_REPORTS} {
  if {![info exists ::env($name)]} {
    puts "flat: $name is not set"
    exit 1
  }
}
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set reports $::env(FLAT_REPORTS)
set modes {func shift capture bist}
set corners {slow fast}
set sdc constraints/tormentil.sdc
file mkdir $reports

# Parasitics file of a level at a corner
proc spef {pattern corner} {
  return [string map [list "{corner}" $corner] $pattern]
}

# Check the inputs
set missing 0
foreach file [list $top_netlist $partition_netlist $sdc] {
  if {![file readable $file]} {
    puts "flat: $file is missing"
    set missing 1
  }
}
foreach corner $corners {
  foreach pattern [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
    if {![file readable [spef $pattern $corner]]} {
      puts "flat: [spef $pattern $corner] is missing"
      set missing 1
    }
  }
}
if {$missing} {
  exit 1
}

# Partition instances, as the top's netlist names them
set channel [open $top_netlist r]
set text [read $channel]
close $channel
set partitions [lsort [lmap {match name} [regexp -all -inline {\mrxlink\s+\\?(\S+)\s*\(} $text] {set name}]]
unset text
puts "flat: partitions $partitions"
if {[llength $partitions] != 4} {
  puts "flat: expected four partitions in $top_netlist"
  exit 1
}

# Cell timing at both corners
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
define_corners {*}$corners
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# The SRAM views stop at -55 C, the nearest to the cells' -40 C
foreach sram $srams {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}

# Netlists, the partition's first so that the top links it
read_verilog $partition_netlist
read_verilog $top_netlist

# Parasitics of the top and of every partition at each corner
proc read_parasitics {} {
  global corners partitions
  foreach corner $corners {
    read_spef -corner $corner [spef $::env(FLAT_TOP_SPEF) $corner]
    foreach instance $partitions {
      read_spef -corner $corner -path $instance [spef $::env(FLAT_PARTITION_SPEF) $corner]
    }
  }
}

# Worst path from a group of start points at a corner, as {slack endpoint}
proc worst_from {cells delay corner} {
  set ends [find_timing_paths -from $cells -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return {"" ""}
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

set summary [open $reports/summary.txt w]
set failures 0
set unannotated 0
foreach mode $modes {
  puts "flat: mode $mode"

  # Link afresh, since linking clears the previous mode's constraints
  link_design tormentil
  read_parasitics
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Read the parasitics again, because loads set by the SDC are timed wrongly until then
  read_parasitics

  # Every driver must have parasitics, or its delays are guesses
  if {$mode eq [lindex $modes 0]} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {[regexp {Found ([0-9]+) unannotated} $annotation -> unannotated] && $unannotated > 0} {
      puts "flat: $unannotated drivers have no parasitics, for example:"
      foreach line [lrange [split [string trim $annotation] "\n"] 1 5] {
        puts "flat:   [string trim $line]"
      }
      incr failures
    }
  }

  foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set setup_total [total_negative_slack -max -corner $corner]
    set hold_total [total_negative_slack -min -corner $corner]
    set line [format "%-8s %-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" \
      $mode $corner $setup $setup_total $hold $hold_total]
    puts "flat: $line"
    puts $summary $line
    if {$setup < 0 || $hold < 0} {
      incr failures
    }
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded -digits 3 \
      > $reports/${mode}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded -digits 3 \
      > $reports/${mode}_${corner}_hold.rpt
  }

  # Shift out of each partition's lockup latches into the next partition or the top's segment
  if {$mode eq "shift"} {
    foreach instance $partitions {
      set latches [get_cells -quiet $instance/*lockup*]
      if {[llength $latches] == 0} {
        puts "flat: $instance has no lockup latches"
        incr failures
        continue
      }
      foreach corner $corners {
        lassign [worst_from $latches min $corner] slack endpoint
        if {$slack eq ""} {
          puts "flat: no timed path leaves the lockup latches of $instance"
          incr failures
          continue
        }
        set line [format "shift    %-5s hold from %s lockups %8.3f to %s" $corner $instance $slack $endpoint]
        puts "flat: $line"
        puts $summary $line
        if {$slack < 0} {
          incr failures
        }
        report_checks -from $latches -path_delay min -scenes $corner -group_path_count 5 \
          -format full_clock_expanded -digits 3 > $reports/shift_${corner}_${instance}_lockups.rpt
      }
    }
  }
}
close $summary

puts "flat: reports in $reports"
if {$failures} {
  puts "flat: FAIL, $failures checks missed"
  exit 1
}
puts "flat: PASS"
