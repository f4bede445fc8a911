# Block interval ECO: incremental routing

source flow/setup.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/reroute.tcl
source eco/block_gap_procs.tcl
load_stage scan
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets whose pins the earlier stages changed, and every net of a new cell
set touched {}
foreach list {cone_touched place_touched scan_touched} {
  set file [open $build/$list.txt]
  foreach name [split [string trim [read $file]] \n] {
    dict set touched $name 1
  }
  close $file
}
foreach inst [new_cells place_cells] {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      dict set touched [[$pin getNet] getName] 1
    }
  }
}

# Take their wires up and route them again
# Joining a pin again marks the net for the incremental update. A pin of
# the scan enable tree's buffers, which are kept as they are, cannot be
# joined again, so another pin of the net serves. The verbose update
# prints the congestion table that the overflow check reads.
global_route -start_incremental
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
  foreach pin [$net getITerms] {
    if {![[$pin getInst] isDoNotTouch]} {
      $pin disconnect
      $pin connect $net
      break
    }
  }
  incr rerouted
}
global_route -end_incremental -verbose
puts "route: $rerouted nets routed again"

# Repair the new logic on the global routes, before detailed routing
# The repair after detailed routing buffers no routed net for its length
# alone, and without this step the interval counter's gates, spread over
# the band's few free places, ended 2.8 ns short of setup. Only the new
# cells are sized and only their nets buffered.
estimate_parasitics -global_routing
puts "route: at global route"
report_worst_slack -max -digits 3
set before [note_cells]
set cells [new_cells place_cells]
set names [lmap inst $cells {$inst getName}]
set kept [keep_all_but $cells]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_cell_moves
release_cells $kept
set added [changed_cells $before]
place_only $added
global_route -end_incremental -verbose
estimate_parasitics -global_routing
puts "route: after repair on global routes, [llength $added] cells added or sized"
report_worst_slack -max -digits 3

# Note the new cells that remain, with those of the repair, for the last stage
foreach inst $added {
  lappend names [$inst getName]
}
set file [open $build/route_cells.txt w]
puts $file [join [lmap name [lsort -unique $names] {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}] \n]
close $file

# Fill the rows before detailed routing
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set antennas [check_antennas -report_file $build/route_antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"
save_stage route
