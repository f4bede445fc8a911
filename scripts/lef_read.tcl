# Hand-off abstract through a LEF reader

foreach name {LEF_TECH LEF_FILE LEF_MACRO} {
  if {![info exists ::env($name)]} {
    puts "lef: $name is not set"
    exit 1
  }
}
read_lef $::env(LEF_TECH)
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster $::env(LEF_MACRO)]
if {$master eq "NULL"} {
  puts "lef: $::env(LEF_FILE) gives no macro $::env(LEF_MACRO)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "lef: %s read, %.3f x %.3f um, %d pins, %d obstructions" $::env(LEF_MACRO) \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength [$master getMTerms]] [llength [$master getObstructions]]]
