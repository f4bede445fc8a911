# Floorplan and scan checks of one level

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set input $::env(INPUT)
set layout $build/$input.def
set stage [expr {$input in {route final eco} ? "final" : "placed"}]
set partition_lef build/rxlink/views/rxlink.lef
if {[info exists ::env(RXLINK_LEF)]} {
  set partition_lef $::env(RXLINK_LEF)
}

# Run one check in OpenROAD's Python and pass on its verdict
proc run_check {args} {
  puts "check: $args"
  set status [catch {exec openroad -python {*}$args 2>@1} output]
  foreach line [split $output \n] {
    if {![regexp {^(\[INFO|OpenROAD |Features |This program|Components |\[WARNING ORD-0039)} $line]} {
      puts $line
    }
  }
  return [expr {$status == 0}]
}

set passed [run_check scripts/check_floorplan.py $level $layout --stage $stage --partition-lef $partition_lef]
if {$level eq "tormentil"} {
  set passed [expr {[run_check scripts/check_scan.py $level $layout --partition [file dirname $build]/rxlink/$input.def \
    --partition-lef $partition_lef] && $passed}]
} else {
  set passed [expr {[run_check scripts/check_scan.py $level $layout] && $passed}]
}
if {!$passed} {
  puts "check: $level fails its floorplan or scan targets"
  exit 1
}
puts "check: $level meets its floorplan and scan targets"
