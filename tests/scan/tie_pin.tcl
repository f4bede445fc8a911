# Pin tie-off for broken netlists

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh tie_pin.tcl NETLIST OUT INSTANCE_PREFIX PIN VALUE"
  exit 2
}
lassign $argv source target prefix pin value

set channel [open $source r]
set text [read $channel]
close $channel

# Tie the pin in every instance whose name begins with the prefix
set tied 0
set result {}
foreach statement [split $text ";"] {
  if {[regexp {^\s*\w+\s+\\?(\S+)\s*\(} $statement -> name] && [string first $prefix $name] == 0} {
    if {[regsub "\\.$pin\\(\[^)\]*\\)" $statement ".$pin\($value\)" statement]} {
      incr tied
      puts "tie: $name/$pin tied to $value"
    }
  }
  lappend result $statement
}
if {$tied == 0} {
  puts "tie: no instance named $prefix* has a pin $pin"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $result ";"]
close $channel
