# Release 1.3: status reset mend and TDO scan enable, on the routed ECO

# Net behind an input port, after its port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "mend: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach pin [[[lindex $loads 0] getInst] getITerms] {
      if {[$pin isOutputSignal]} {
        return [$pin getNet]
      }
    }
  }
  return $net
}

set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_status_
set mended_nets {}

# Clear the TAP's DONE synchronizer with the core reset as well
# The synchronizer keeps its flops. An AND gate of the TAP reset on their
# clear pins and the nearest net of the core reset tree now drives those
# pins, as in the patched RTL, and the routed equivalence proves the two
# equal.
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}
set done_flops [lmap inst [$block getInsts] {
  expr {[string match {u_tap.u_done_sync.*} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $done_flops] != 2} {
  error "mend: expected the two flops of u_tap.u_done_sync, found [llength $done_flops]"
}
proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set tap_net [[[lindex $done_flops 0] findITerm RESET_B] getNet]
set other_net [[[lindex $done_flops 1] findITerm RESET_B] getNet]
if {$tap_net eq "NULL" || $other_net eq "NULL" || [tree_root $tap_net] ne [tree_root $other_net]} {
  error "mend: the DONE synchronizer's flops are not cleared from one reset tree"
}

# Core reset tree: the test mode mux behind u_rst_sync and its buffers
set release [$block findInst {u_rst_sync.u_sync.q$_DFF_PN0_}]
if {$release eq "NULL"} {
  error "mend: no u_rst_sync release flop in the database"
}
set core_root NULL
foreach pin [[output_net $release] getITerms] {
  if {[$pin isInputSignal] && [string match sg13g2_mux2_* [[[$pin getInst] getMaster] getName]] && [$pin getMTerm] ne "NULL"
      && [[$pin getMTerm] getName] eq "A0"} {
    set core_root [output_net [$pin getInst]]
  }
}
if {$core_root eq "NULL"} {
  error "mend: no test mode mux after the u_rst_sync release flop"
}
# Its buffers and inverters are followed, and only nets of the root's
# polarity are taken.
set tree [list $core_root 0]
set core_nets {}
for {set index 0} {$index < [llength $tree]} {incr index 2} {
  set net [lindex $tree $index]
  set inverted [lindex $tree [expr {$index + 1}]]
  if {!$inverted} {
    lappend core_nets $net
  }
  foreach pin [$net getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend tree [output_net [$pin getInst]] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
    }
  }
}

# Nearest net of that tree, by the loads on it
lassign [inst_centre [lindex $done_flops 0]] done_x done_y
set core_net NULL
set best 0
foreach net $core_nets {
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal] || [regexp {^sg13g2_(buf|inv)_} [[[$pin getInst] getMaster] getName]]} {
      continue
    }
    lassign [inst_centre [$pin getInst]] x y
    set distance [expr {abs($x - $done_x) + abs($y - $done_y)}]
    if {$core_net eq "NULL" || $distance < $best} {
      set core_net $net
      set best $distance
    }
  }
}
if {$core_net eq "NULL"} {
  error "mend: the core reset tree has no register load"
}
set done_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] ${prefix}done_reset]
set done_net [odb::dbNet_create $block ${prefix}done_reset_n]
[$done_gate findITerm A] connect $tap_net
[$done_gate findITerm B] connect $core_net
[$done_gate findITerm X] connect $done_net
foreach flop $done_flops {
  set pin [$flop findITerm RESET_B]
  $pin disconnect
  $pin connect $done_net
}
foreach net [list $tap_net $other_net $core_net $done_net] {
  dict set mended_nets [$net getName] 1
}
puts [format "mend: DONE synchronizer cleared by %s and %s, %d core reset nets, the nearest load %.0f um away" \
  [$tap_net getName] [$core_net getName] [llength $core_nets] [expr {$best / double([$block getDbUnitsPerMicron])}]]

# Drive the TDO flop's scan enable straight from the scan_en port buffer
# TDO changes on the falling edge of tck, so in capture scan_en has half
# a period less to reach it, and the released tree, lengthened for hold,
# took over 3 ns through a dozen buffers.
set tdo_flop [$block findInst {u_tap.tdo$_DFF_NP0_}]
if {$tdo_flop eq "NULL"} {
  error "mend: no TDO flop in the database"
}
set tdo_enable [$tdo_flop findITerm SCE]
set tdo_old [$tdo_enable getNet]
set scan_root [port_net scan_en]
if {$tdo_old eq "NULL" || $scan_root eq $tdo_old} {
  error "mend: the TDO flop's scan enable is not on the scan_en tree"
}
set tdo_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] ${prefix}tdo_scan_en]
set tdo_net [odb::dbNet_create $block ${prefix}tdo_enable]
[$tdo_buffer findITerm A] connect $scan_root
[$tdo_buffer findITerm X] connect $tdo_net
$tdo_enable disconnect
$tdo_enable connect $tdo_net
foreach net [list $tdo_old $scan_root $tdo_net] {
  dict set mended_nets [$net getName] 1
}
puts "mend: TDO scan enable moved from [$tdo_old getName] to a buffer on [$scan_root getName]"

# Place the two cells beside their loads, with nothing else moving
remove_fillers
foreach {inst near} [list $done_gate [lindex $done_flops 0] $tdo_buffer $tdo_flop] {
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
place_only [list $done_gate $tdo_buffer]
filler_placement $fill_cells
global_connect
foreach inst [list $done_gate $tdo_buffer] {
  lassign [$inst getLocation] x y
  puts [format "mend: %s placed at %.2f %.2f um" [$inst getName] [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

# Take up the wiring of the nets whose connections changed
foreach name [dict keys $mended_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "mend: [dict size $mended_nets] nets with changed connections taken up"
