# Placement stage

source flow/setup.tcl
load_stage pdn

# Wire estimates
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Global placement, timing driven at the slow corner
global_placement -timing_driven -density $place_density
save_stage place_global

# Chains follow the placement
source flow/scan_stitch.tcl

# Port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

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
