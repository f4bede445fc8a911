# Timing ECO on the routed layout

source flow/setup.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
load_stage final
source $::env(LAYOUT_HOOK)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Time on the extracted wires
extract_corners $build/eco_start.spef [dict create slow $build/eco_start_slow.spef fast $build/eco_start_fast.spef]
puts "eco: before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Note every cell's master, place and nets
source flow/reroute.tcl
set before [note_cells]

# Repair with the fill taken out of the rows
# Hold is mended with buffers alone, whose edges stay within the SRAMs'
# slew limits.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
set_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $hold_margin

# Mend the edges that the hold buffers drive
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin

# Put a buffer back between each port and its logic
# Setup repair takes a port's buffer out where that shortens a path, and
# sign-off wants a buffer at every port that switches.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat $clock_ports $held_ports]} {
    continue
  }
  set bare {}
  set driver_bare 0
  foreach pin [$net getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {$master eq $diode_cell} {
      continue
    }
    set buffer [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
    if {[$bterm getIoType] eq "INPUT" && [$pin isInputSignal] && !$buffer} {
      lappend bare [get_full_name [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$pin isOutputSignal] && !$buffer} {
      set driver_bare 1
    }
  }
  if {[llength $bare]} {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $bare -buffer_name port_buffer
    incr port_buffers
  } elseif {$driver_bare} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer
    incr port_buffers
  }
}
puts "eco: $port_buffers port buffers put back"
detailed_placement

# Route again the nets of every cell that was added, removed, resized or moved
set rerouted [route_changed_nets $before]
puts "eco: $rerouted nets routed again"
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Check the routes as the finishing stage does
drt::check_drc -output_file $build/eco_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set antennas [check_antennas -report_file $build/eco_antenna.rpt]
puts "eco: $markers routing rule violations, $antennas antenna violations"
save_stage eco
if {$markers > 0 || $antennas > 0} {
  error "eco: $markers routing rule violations in $build/eco_drc.rpt, $antennas antenna violations in $build/eco_antenna.rpt"
}

# Time the result
extract_corners $build/eco.spef [dict create slow $build/eco_slow.spef fast $build/eco_fast.spef]

# Mend drivers that the routed wires bring near their limits
# The repairs above judge loads by their estimates, and a buffer that repair
# put 630 um from its one load drove 0.30 pF once routed, over its limit of
# 0.30 pF at sign-off. A driver whose extracted load or edge comes within
# eco_limit_margin of its limit at the slow corner gets a strong buffer
# beside it, and only the nets that this changes are routed again. The
# layout is written anew before it is extracted again.
# The wires are read once more at the slow corner with eco_limit_margin
# more capacitance, and every driver that this puts over a limit is taken.
set factor [expr {[dict get $extraction_c_factor slow] * (1.0 + $eco_limit_margin)}]
set file [open $build/eco.spef]
set text [read $file]
close $file
set file [open $build/eco_margin_slow.spef w]
puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
close $file
read_spef -corner slow $build/eco_margin_slow.spef
report_check_types -max_capacitance -max_slew -violators > $build/eco_margin.rpt
read_spef -corner slow $build/eco_slow.spef
set file [open $build/eco_margin.rpt]
set drivers {}
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    dict set drivers $name 1
  }
}
close $file
set mend {}
foreach name [dict keys $drivers] {
  # A pin over its slew limit is mended at its net's driver
  if {[catch {get_nets -of_objects [get_pins $name]} sta_net] || [llength $sta_net] != 1} {
    puts "eco: $name is near its limit, but is no pin of a net"
    continue
  }
  set net [$block findNet [get_full_name $sta_net]]
  set inst NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
    }
  }
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [lsearch -exact -index 0 $mend $net] >= 0} {
    continue
  }
  # The scan enable tree is kept as placement built it
  if {[$inst isDoNotTouch] || [$net isDoNotTouch]} {
    puts "eco: [$net getName] is near its limit but kept as it is"
    continue
  }
  lappend mend [list $net $inst]
}
if {[llength $mend]} {
  set before [note_cells]
  remove_fillers
  global_route -start_incremental
  foreach item $mend {
    lassign $item net inst
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $mend_buffer_cell -net [get_nets [$net getName]] -buffer_name limit_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  detailed_placement
  set rerouted [route_changed_nets $before]
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  drt::check_drc -output_file $build/eco_drc.rpt
  set markers [[$block findMarkerCategory DRC] getMarkerCount]
  set antennas [check_antennas -report_file $build/eco_antenna.rpt]
  puts "eco: [llength $mend] drivers near their load or slew limits buffered, $rerouted nets routed again; $markers routing rule violations, $antennas antenna violations"
  save_stage eco
  if {$markers > 0 || $antennas > 0} {
    error "eco: $markers routing rule violations in $build/eco_drc.rpt, $antennas antenna violations in $build/eco_antenna.rpt"
  }
  extract_corners $build/eco.spef [dict create slow $build/eco_slow.spef fast $build/eco_fast.spef]
} else {
  puts "eco: no driver near its load or slew limits"
}
puts "eco: after repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
