# Clock tree stage

source flow/setup.tcl
source flow/settings/cts.tcl
load_stage place
source $::env(LAYOUT_HOOK)
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Build the tree from each clock port
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $build/cts_tree.rpt

# Buffer every clock that was left bare
# The tree builder may leave a clock of ten registers or fewer on its
# port's net, and sign-off wants a built tree on every clock.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    continue
  }
  set net [$port getNet]
  set buffered 0
  foreach load [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set sinks [llength [$net getITerms]]
    if {$sinks > $fanout_limit} {
      error "cts: $name was left with no tree and $sinks sinks, too many for one buffer"
    }
    insert_buffer -buffer_cell $small_clock_buffer -net [$net getName] \
      -buffer_name ${name}_root -net_name ${name}_tree
    puts "cts: $name had no tree, one $small_clock_buffer added after its port for $sinks sinks"
  }
}

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: after the tree"
report_clock_latency -include_internal_latency -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Follow scan_en through its buffers
# Every net of its tree must keep to the fanout limit, like the clocks.
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set loads 0
set widest 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  set fanout 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$pin getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    } else {
      incr loads
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "cts: scan_en reaches $loads pins through $buffers buffers, at most $widest loads a net"
if {$widest > $fanout_limit} {
  error "cts: a net of the scan_en tree drives $widest loads, over the limit of $fanout_limit"
}

save_stage cts

# Timing after repair
estimate_parasitics -placement
puts "cts: after repair"
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/cts_hold.rpt
puts "cts: paths in $build/cts_setup.rpt and $build/cts_hold.rpt"
