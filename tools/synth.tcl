# Synthesis of one level

# Read the words from the make include as a dictionary
set options [dict create parameters {} blackboxes {} threads 1 figures {} effort medium]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {level top files sdc netlist stages reference liberty lef} {
  if {![dict exists $options $key]} {
    error "synth.tcl: missing word $key"
  }
}
set level [dict get $options level]
set folder [file dirname [dict get $options netlist]]
puts "synthesis: $level ([dict get $options top]) into $folder"

# Libraries, slow corner, with the macros last
foreach library [dict get $options liberty] {
  read_liberty $library
}
set_thread_count [dict get $options threads]

# Wires from the technology, and the macros' sizes
read_lef -tech [lindex [dict get $options lef] 0]
read_lef [lrange [dict get $options lef] 1 end]

# Cells left to later steps
# Clock gates come only from the RTL's wrappers, scan flops only from
# the scan swap, and delay cells only from hold repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}

# Sources
set read [list -top [dict get $options top]]
foreach parameter [dict get $options parameters] {
  lappend read -parameter $parameter
}
foreach box [dict get $options blackboxes] {
  lappend read -blackbox $box
}
read_rtl {*}$read [dict get $options files]

# Keep registers as the RTL writes them
# The RTL check pairs registers by name and value from reset on, so no
# register may be dropped as constant, merged with its twin or stored
# inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints in the functional layout mode
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Layout figures that differ from the tool's own
# At the top the layout estimate called the clock met while the placed
# paths across the band missed it by a tenth of the period, so the
# level's settings lengthen the estimate's paths.
if {[llength [dict get $options figures]]} {
  set_layout_estimate -figures [dict get $options figures]
  puts "synthesis: layout figures [dict get $options figures]"
}

# Keep the instantiated clock gates and lockup latches
set kept [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_dllrq_1"]
puts "synthesis: [llength $kept] clock gates and lockup latches kept"
if {[llength $kept]} {
  set_dont_touch $kept
}

# Build, keeping the inner stages for the equivalence checker
file delete -force [dict get $options stages]
synthesize -effort [dict get $options effort] -stages [dict get $options stages]

# Results
report_results
report_results > $folder/synth.rpt
report_cell_usage -flat > $folder/synth.cells
report_checks -path_count 20 > $folder/synth.paths
write_netlist [dict get $options netlist]
write_reference -findings [dict get $options reference].findings [dict get $options reference]
puts "synthesis: wrote [dict get $options netlist]"
