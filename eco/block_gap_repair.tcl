# Block interval ECO: timing repair on the incremental routes

source flow/setup.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/reroute.tcl
source eco/block_gap_procs.tcl
load_stage route
source $::env(LAYOUT_HOOK)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Worst slack at each corner and over both
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "repair: %s, %s corner, worst setup slack %.3f, worst hold slack %.3f" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts "repair: $stage, both corners"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# Ports that switch and have no buffer beside them
# Setup repair may take a port's buffer out, and sign-off wants one at
# every port that switches.
proc bare_ports {} {
  global diode_cell held_ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat $clock_ports $held_ports]} {
      continue
    }
    foreach pin [$net getITerms] {
      set master [[[$pin getInst] getMaster] getName]
      if {$master eq $diode_cell || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        continue
      }
      if {([$bterm getIoType] eq "INPUT" && [$pin isInputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$pin isOutputSignal])} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  return [lsort $bare]
}

# Route the changed nets, then check the routes as the finishing stage does
proc route_and_check {before} {
  global build route_iterations
  set rerouted [route_changed_nets $before]
  detailed_route -output_drc $build/repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
  drt::check_drc -output_file $build/repair_drc.rpt
  set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
  set antennas [check_antennas -report_file $build/repair_antenna.rpt]
  puts "repair: $rerouted nets routed again, $markers routing rule violations, $antennas antenna violations"
  save_stage repair
  if {$markers > 0 || $antennas > 0} {
    error "repair: $markers routing rule violations in $build/repair_drc.rpt, $antennas antenna violations in $build/repair_antenna.rpt"
  }
}

# Time on the extracted wires
extract_corners $build/repair_start.spef [dict create slow $build/repair_start_slow.spef fast $build/repair_start_fast.spef]
report_slack "before repair"

# Repair with the fill taken out of the rows, as the released ECO stage does
# The cells of the released layout are kept as they are, so that none of
# them moves: repair sizes only the new cells and adds buffers, and moves
# no cell, since hold repair otherwise shifts neighbours to make room.
# Released nets are kept too: opened to buffers, they took a path of the
# transform engine, slowed by the rerouting around the new cells, from
# -0.07 to -0.71 ns.
set before [note_cells]
set bare_before [bare_ports]
remove_fillers
set kept [keep_all_but [new_cells route_cells]]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
set_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
release_cells $kept
if {[bare_ports] ne $bare_before} {
  error "repair: repair left ports without their buffer: [bare_ports]"
}

# Place the added and resized cells alone
set changed [changed_cells $before]
set resized [llength [lmap inst $changed {expr {[dict exists $before [$inst getName]] ? 1 : [continue]}}]]
puts "repair: repair added [expr {[llength $changed] - $resized}] cells and resized $resized"
place_only $changed
route_and_check $before

# Time the result
extract_corners $build/repair.spef [dict create slow $build/repair_slow.spef fast $build/repair_fast.spef]

# Buffer the drivers that the routed wires bring near their limits
# The wires are read once more at the slow corner with eco_limit_margin
# more capacitance, as in the released ECO stage, and every driver that
# this puts over a load or slew limit gets a strong buffer beside it.
set factor [expr {[dict get $extraction_c_factor slow] * (1.0 + $eco_limit_margin)}]
set file [open $build/repair.spef]
set text [read $file]
close $file
set file [open $build/repair_margin_slow.spef w]
puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
close $file
read_spef -corner slow $build/repair_margin_slow.spef
report_check_types -max_capacitance -max_slew -violators > $build/repair_margin.rpt
read_spef -corner slow $build/repair_slow.spef
set file [open $build/repair_margin.rpt]
set mend {}
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  if {[catch {get_nets -of_objects [get_pins $name]} sta_net] || [llength $sta_net] != 1} {
    puts "repair: $name is near its limit, but is no pin of a net"
    continue
  }
  set net [$block findNet [get_full_name $sta_net]]
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [dict exists $mend $net]} {
    continue
  }
  if {[$driver isDoNotTouch] || [$net isDoNotTouch]} {
    puts "repair: [$net getName] is near its limit but kept as it is"
    continue
  }
  dict set mend $net $driver
}
close $file
if {[dict size $mend]} {
  set before [note_cells]
  remove_fillers
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  dict for {net driver} $mend {
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $mend_buffer_cell -net [get_nets [$net getName]] -buffer_name limit_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  place_only [changed_cells $before]
  puts "repair: [dict size $mend] drivers near their load or slew limits buffered"
  route_and_check $before
  extract_corners $build/repair.spef [dict create slow $build/repair_slow.spef fast $build/repair_fast.spef]
} else {
  puts "repair: no driver near its load or slew limits"
}

# Buffer the released nets of the paths that the routed ECO made late
# The ECO's new wires, and the neighbours that the router moved to make
# room for them, run beside released nets and add coupling: on the
# released transform engine and SRAM input paths, long nets of weak
# released drivers gained 10 to 20 fF and the paths lost up to 0.47 ns.
# Released cells may not be sized or moved, so repair may only buffer the
# nets of the paths that end under late_margin at the slow corner: every
# cell stays marked and locked, and only those nets are opened. The
# buffers are placed alone and the opened nets routed again.
set late_margin 0.10
set late_nets {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $late_margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set late_nets $net 1
    }
  }
}
puts "repair: [dict size $late_nets] nets on the paths under $late_margin ns at the slow corner"
if {[dict size $late_nets]} {
  set before [note_cells]
  remove_fillers
  set kept [keep_all_but {}]
  foreach net [dict keys $late_nets] {
    $net setDoNotTouch 0
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -sequence buffer
  release_cells $kept
  set added [changed_cells $before]
  puts "repair: [llength $added] buffers added on the late paths' nets"
  if {[llength $added]} {
    place_only $added
    route_and_check $before
    extract_corners $build/repair.spef [dict create slow $build/repair_slow.spef fast $build/repair_fast.spef]
  } else {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
  }
}

# Results at both corners, functional mode
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slack "after repair"
