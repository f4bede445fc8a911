# Placement stage

source flow/setup.tcl
load_stage pdn

# Wire estimates
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Global placement, timing driven at the slow corner
# At the top the band's wires, not its cells, set the room needed, so the
# placer also swells cells where the global routes crowd.
if {$level eq "tormentil"} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}
save_stage place_global

# Chains follow the placement
source flow/scan_stitch.tcl

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair on the placed wires, the clock still ideal
repair_timing -setup

# Keep the buffers of the scan_en tree at the top
# Setup repair after the clock tree removed buffers of this tree at the
# top and left a net with 11 loads against the limit of 8, so its buffers
# are kept from later repair. Its nets stay open to new loads, such as
# the diodes of the routing stage.
if {$level eq "tormentil"} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set kept 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
        lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  puts "place: $kept buffers of the scan_en tree kept from later repair"
}

# Legal placement
detailed_placement
improve_placement
check_placement -verbose
save_stage place

# Setup slack in the functional mode
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 3
puts "place: paths in $build/place_timing.rpt"
