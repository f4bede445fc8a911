# Scan flop swap

set block [ord::get_db_block]

# Shift enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan swap: $level has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Replace each flop by its scan twin under the same name
# The twin has two pins more, so the master cannot be swapped in place:
# the flop is rebuilt with its connections, and the scan input stays open
# until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
if {$swapped == 0} {
  error "scan swap: no flop found"
}
