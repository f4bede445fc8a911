# Flow-side timing of a routed level, endpoint by endpoint
#
# Reads the level's ECO layout as the flow's stages do (flow/setup.tcl:
# libraries at the slow and fast corners, the constraints in the mode
# given, flow/extract.tcl's extraction with its corner factors) and
# writes one line per endpoint: side (max at the slow corner, min at the
# fast one), slack in ns, endpoint pin. scripts/correlation.py sets these
# against a sign-off run's own slacks.

foreach name {LEVEL BUILD_DIR CORRELATION_MODE CORRELATION_OUT} {
  if {![info exists ::env($name)]} {
    puts "correlation: $name is not set"
    exit 1
  }
}
source flow/setup.tcl
source flow/settings/route.tcl
read_db $build/eco.odb
source $::env(LAYOUT_HOOK)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(CORRELATION_MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set spef [file rootname $::env(CORRELATION_OUT)]
extract_corners $spef.spef [dict create slow ${spef}_slow.spef fast ${spef}_fast.spef]
set file [open $::env(CORRELATION_OUT) w]
set count 0
foreach {side corner} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $file "$side\t[format %.6f [expr {[$path slack] * 1e9}]]\t[get_full_name [$path pin]]"
    incr count
  }
}
close $file
if {$count == 0} {
  puts "correlation: no endpoint timed in $build/eco.odb"
  exit 1
}
puts "correlation: $count endpoints of $level in $::env(CORRELATION_OUT)"
