# Flat timing of the top with its partitions

foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_REPORTS FLAT_MODE FLAT_CORNER} {
  if {![info exists ::env($name)]} {
    puts "flat: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
} else {
  set sdc constraints/tormentil.sdc
}
set top_spef [string map [list "{corner}" $corner] $::env(FLAT_TOP_SPEF)]
set partition_spef [string map [list "{corner}" $corner] $::env(FLAT_PARTITION_SPEF)]
set label [format "%-8s %-5s" $mode $corner]
file mkdir $reports

# Check the inputs
set missing 0
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $sdc $top_spef $partition_spef] {
  if {![file readable $file]} {
    puts "flat: $file is missing"
    set missing 1
  }
}
if {$missing} {
  exit 1
}

# Partition instances, as the top's netlist names them
set channel [open $::env(FLAT_TOP_NETLIST) r]
set text [read $channel]
close $channel
set partitions [lsort [lmap {match name} [regexp -all -inline {\mrxlink\s+\\?(\S+)\s*\(} $text] {set name}]]
unset text
if {[llength $partitions] != 4} {
  puts "flat: expected four partitions in $::env(FLAT_TOP_NETLIST), found [llength $partitions]"
  exit 1
}

# Cell timing of this corner alone
# With a second corner loaded, clock latencies and views mix the corners,
# so every session times one mode at one corner, as sign-off does.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  puts "flat: no corner $corner, only [dict keys $corner_files]"
  exit 1
}
# The SRAM views stop at -55 C, the nearest to the cells' -40 C
lassign [dict get $corner_files $corner] cell_corner sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Netlists, the partition's first so that the top links it
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tormentil

# Parasitics of the top and of every copy of the partition
proc read_parasitics {} {
  global top_spef partition_spef partitions
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
}
read_parasitics

# Constraints of the mode, set as sign-off sets them
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, because loads set by the SDC are timed wrongly until then
read_parasitics

# Every driver must have parasitics, or its delays are guesses
set failures 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated} $annotation -> unannotated]} {
  puts "flat: $label no count of unannotated drivers in the annotation report"
  incr failures
} elseif {$unannotated > 0} {
  puts "flat: $label $unannotated drivers have no parasitics, for example:"
  foreach line [lrange [split [string trim $annotation] "\n"] 1 5] {
    puts "flat:   [string trim $line]"
  }
  incr failures
}

# Functional data pins that the scan enable deselects
# The Liberty of the scan flops gives the checks on D with no condition,
# so case analysis cannot remove them, although with SCE held at 1 the
# flop loads SCD alone (next state SCE & SCD | !SCE & D). Only flops
# whose SCE the timer itself holds at 1 under this mode's case values
# lose the checks on D. Those on SCD, SCE and the reset stay.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_sdf*"]
set selected {}
set free 0
foreach flop $scan_flops {
  set enable [get_pins -quiet [get_full_name $flop]/SCE]
  if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} {
    lappend selected [get_pins [get_full_name $flop]/D]
  } else {
    incr free
  }
}
if {[llength $selected]} {
  set_false_path -to $selected
}
set line [format "%s scan flops %d, D deselected on %d, scan enable not held at 1 on %d" \
  $label [llength $scan_flops] [llength $selected] $free]
puts "flat: $line"
set summary [open $reports/${mode}_$corner.summary w]
puts $summary $line

# Setup and hold over both levels
set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "%s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" \
  $label $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
puts "flat: $line"
puts $summary $line
if {$setup < 0 || $hold < 0} {
  incr failures
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports/${mode}_${corner}_hold.rpt

# Shift hold from each partition's scan_out to the next hop
# Every partition chain ends in a lockup latch that drives scan_out, and
# the next hop is the next partition's chain or the top's own segment.
if {$mode eq "shift"} {
  foreach instance $partitions {
    set latches [get_cells -quiet $instance/*lockup*]
    set ports [get_pins -quiet $instance/scan_out*]
    if {[llength $latches] == 0 || [llength $ports] == 0} {
      puts "flat: $label $instance has no lockup latches or scan_out pins"
      incr failures
      continue
    }
    set ends [find_timing_paths -from $latches -through $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "flat: $label no timed path leaves $instance through scan_out"
      incr failures
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
      if {[get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    set slack [get_property $worst slack]
    set line [format "%s hold %s/scan_out to next hop %8.3f over %d paths, worst to %s" \
      $label $instance $slack [llength $ends] [get_full_name [get_property $worst endpoint]]]
    puts "flat: $line"
    puts $summary $line
    if {$slack < 0} {
      incr failures
    }
    report_checks -from $latches -through $ports -path_delay min -group_path_count 16 \
      -format full_clock_expanded -digits 3 > $reports/shift_${corner}_${instance}_scan_out.rpt
  }
}

# Scan enable into every scan flop
# Capture leaves scan_en free, so its change between shift and capture is
# timed here at the test period, through the top's tree and each
# partition's pin. A mode or corner that finds no path from scan_en, or a
# scan flop whose scan enable it does not reach, is a miss.
if {$mode eq "capture"} {
  set port [get_ports scan_en]
  set enables {}
  foreach flop $scan_flops {
    lappend enables [get_full_name $flop]/SCE
  }
  foreach {figure path_delay} {setup max hold min} {
    set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count [expr {[llength $enables] + 100}] \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached {}
    set worst ""
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      if {[string match */SCE $pin]} {
        dict set reached $pin 1
      }
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts "flat: $label no $figure path from scan_en"
      incr failures
      continue
    }
    set unreached [lmap pin $enables {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
    set slack [get_property $worst slack]
    set line [format "%s %s from scan_en %8.3f over %d endpoints, scan enables reached %d of %d, worst to %s" \
      $label $figure $slack [llength $ends] [dict size $reached] [llength $enables] [get_full_name [get_property $worst endpoint]]]
    puts "flat: $line"
    puts $summary $line
    if {$slack < 0} {
      incr failures
    }
    if {[llength $unreached]} {
      puts "flat: $label [llength $unreached] scan enables have no $figure path from scan_en, such as [lindex $unreached 0]"
      incr failures
    }
    foreach instance $partitions {
      if {![llength [find_timing_paths -from $port -through [get_pins $instance/scan_en] -path_delay $path_delay -group_path_count 1]]} {
        puts "flat: $label no $figure path from scan_en through $instance/scan_en"
        incr failures
      }
    }
    report_checks -from $port -path_delay $path_delay -group_path_count 10 -format full_clock_expanded -digits 3 \
      > $reports/capture_${corner}_scan_en_$figure.rpt
  }
}

# Verdict of this session
puts $summary "$label misses $failures"
close $summary
if {$failures} {
  puts "flat: $label FAIL, $failures checks missed"
} else {
  puts "flat: $label PASS"
}
