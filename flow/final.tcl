# Finishing stage

source flow/setup.tcl
source flow/settings/route.tcl
load_stage route
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Fill what the repairs left open and join every supply pin
check_placement
filler_placement $fill_cells
global_connect
check_placement

# Check the routes against the rules and the antenna ratios
drt::check_drc -output_file $build/final_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set antennas [check_antennas -report_file $build/final_antenna.rpt]
puts "final: $markers routing rule violations, $antennas antenna violations"

# Write the layout before extraction, which drops the router's patches
save_stage final
if {$markers > 0 || $antennas > 0} {
  error "final: $markers routing rule violations in $build/final_drc.rpt, $antennas antenna violations in $build/final_antenna.rpt"
}

# Time the functional mode at both corners on extracted wires
extract_corners $build/final.spef [dict create slow $build/final_slow.spef fast $build/final_fast.spef]
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
puts "final: func mode, slow and fast corners, extracted"
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/final_hold.rpt
puts "final: paths in $build/final_setup.rpt and $build/final_hold.rpt"
