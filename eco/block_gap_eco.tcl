# Block interval ECO: the repaired layout routed again around the released wires
#
# The repair stage's detailed router moved the wires of about 1,700
# released nets whose connections did not change, to make room for the
# ECO's own nets. This stage keeps the repair stage's cells and places,
# puts back the released wiring of every net whose connections are the
# released ones, takes up the wiring of every net whose connections
# changed, and routes those alone in a scratch session in which every other
# wire is a fixed shape (eco/block_gap_hold_procs.tcl). A released net
# whose wires lie over a new cell's pins is routed again with them.

source flow/setup.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/reroute.tcl
source eco/block_gap_procs.tcl
source eco/block_gap_hold_procs.tcl
load_stage repair
source $::env(LAYOUT_HOOK)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Worst slack at each corner and over both
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner, worst setup slack %.3f, worst hold slack %.3f" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts "eco: $stage, both corners"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# Check the routes as the finishing stage does
proc check_routes {what} {
  global build
  drt::check_drc -output_file $build/eco_drc.rpt
  set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
  set antennas [check_antennas -report_file $build/eco_antenna.rpt]
  puts "eco: $what, $markers routing rule violations, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    error "eco: $markers routing rule violations in $build/eco_drc.rpt, $antennas antenna violations in $build/eco_antenna.rpt"
  }
}

# Read a list of names, one a line
proc read_names {path} {
  set file [open $path]
  set names [lmap name [split [string trim [read $file]] \n] {expr {$name eq "" ? [continue] : $name}}]
  close $file
  return $names
}

# The released wiring back, and the changed nets open
# scripts/eco_restore.py compares the layout's nets with the released
# layout's: a net with the released connections gets its released wiring
# again, and a net whose connections changed, or that is new, has its
# wiring taken up.
set now $build/eco_now.def
write_def $now
puts [exec python3 scripts/eco_restore.py --start $::env(RELEASED_DIR)/eco.def --def $now \
  --nets $build/eco_restore_nets.txt --released $build/eco_restore_released.txt \
  --changed $build/eco_changed.txt 2>@1]
set restored [read_names $build/eco_restore_nets.txt]
take_up_wires $restored
puts "eco: [encode_wiring $build/eco_restore_released.txt {}] nets given their released wiring"
set open 0
foreach name [read_names $build/eco_changed.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: $build/eco_changed.txt names $name, which the layout does not hold"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr open
}
puts "eco: $open nets with changed connections taken up"

# Route them around the held wires
set ::hold_start $::env(RELEASED_DIR)/eco.def
set held_tags eco
set count [route_held_clean eco]
check_routes "$count nets routed around the held wires"

extract_corners $build/eco.spef [dict create slow $build/eco_slow.spef fast $build/eco_fast.spef]
report_slack "held wiring"

# Nets whose pins are over a load or slew limit at the slow corner with
# eco_limit_margin more capacitance, as the repair stage reads them
proc limit_nets {} {
  global build extraction_c_factor eco_limit_margin
  set factor [expr {[dict get $extraction_c_factor slow] * (1.0 + $eco_limit_margin)}]
  set file [open $build/eco.spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "eco: $build/eco.spef states no C_UNIT of 1 PF"
  }
  set file [open $build/eco_margin_slow.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
  close $file
  read_spef -corner slow $build/eco_margin_slow.spef
  report_check_types -max_capacitance -max_slew -violators > $build/eco_margin.rpt
  read_spef -corner slow $build/eco_slow.spef
  set nets {}
  set file [open $build/eco_margin.rpt]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[catch {get_nets -of_objects [get_pins $name]} sta_net] || [llength $sta_net] != 1} {
      error "eco: $name is near its limit, but is no pin of a net"
    }
    dict set nets [get_full_name $sta_net] 1
  }
  close $file
  return [dict keys $nets]
}

# Late nets routed far around the held wires get the repair stage's wiring
# Where held wires crowd a pin, the scratch session can route a net a long
# way round: a two-pin net of the interval counter came out 1,364 um long
# against 146 um in the repair stage, with a 3.9 ns edge. Each net of the
# list that this stage routed longer than detour_factor times its length
# in the repair stage, plus detour_slack, takes the repair stage's wiring
# again (scripts/eco_detours.py); the routing rules are checked, every
# other regular net that a fault names has its wiring taken up and is
# routed around the held wires, and a net given the repair stage's wiring
# whose wiring meets a fault with no other regular net is routed around
# them again, up to four times. Giving every net routed far round its
# repair stage's wiring named 321 released nets in faults, whose new
# routes lost 0.7 ns, so only the nets of late paths and those near a
# limit take it. Returns the number of nets given that wiring.
proc restore_detours {list tag} {
  global build block held_tags
  set detour_factor 1.5
  set detour_slack 20
  write_def $build/${tag}_now.def
  puts [exec python3 scripts/eco_detours.py --def $build/${tag}_now.def --reference $build/repair.def \
    --nets $list --factor $detour_factor --slack $detour_slack \
    --out $build/${tag}.txt --wiring $build/${tag}_wiring.txt 2>@1]
  set detours {}
  foreach line [read_names $build/${tag}.txt] {
    dict set detours [lindex $line 0] 1
  }
  set ::restored_nets [dict keys $detours]
  if {![dict size $detours]} {
    return 0
  }
  take_up_wires [dict keys $detours]
  puts "eco: [encode_wiring $build/${tag}_wiring.txt {}] nets given the repair stage's wiring"
  for {set round 1} {1} {incr round} {
    drt::check_drc -output_file $build/${tag}_drc_$round.rpt
    set named {}
    foreach sources [fault_sources $build/${tag}_drc_$round.rpt] {
      set others {}
      foreach name $sources {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $detours $name]} {
          lappend others $name
        }
      }
      if {![llength $others]} {
        set others [lmap name $sources {expr {[dict exists $detours $name] ? $name : [continue]}}]
      }
      foreach name $others {
        dict set named $name 1
      }
    }
    puts "eco: $tag, round $round, [dict size $named] nets named by a fault"
    if {![dict size $named]} {
      break
    }
    if {$round > 4} {
      error "eco: faults still name [dict size $named] nets after the repair stage's wiring, see $build/${tag}_drc_$round.rpt"
    }
    take_up_wires [dict keys $named]
    lappend held_tags ${tag}_$round
    route_held_clean ${tag}_$round
  }
  return [dict size $detours]
}

# Keep the routed nets away from the late paths' wires
# The wires that the scratch session routes can run beside a released wire
# for hundreds of microns: a released read data net of the top's transform
# SRAM gained 33 fF of coupling that way, and its paths lost 0.3 ns. No
# cell or released wire may change for it, so each round takes the nets
# of the paths that end under late_margin at the slow corner, finds the
# nets routed in this stage whose coupling to one of them, or to a net
# near a load or slew limit (limit_nets), is at least
# late_coupling (scripts/eco_coupling.py, on the slow corner's
# extraction), takes up their wiring, and routes them again with the late
# nets' held wires, and those of every earlier round, drawn one track
# wider on each side, up to five rounds. Only nets that this
# stage routed are routed again, so no further released wire moves.
set late_margin 0.10
set late_coupling 3.0
set shielded {}
for {set round 1} {$round <= 5} {incr round} {
  set late_nets {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $late_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set late_nets [$net getName] 1
      }
    }
  }
  set near [limit_nets]
  puts "eco: shield round $round, [dict size $late_nets] nets on the paths under $late_margin ns at the slow corner, [llength $near] near a load or slew limit"
  foreach name $near {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name in the layout"
    }
    dict set late_nets [$net getName] 1
  }
  if {![dict size $late_nets]} {
    break
  }
  set file [open $build/eco_late_nets.txt w]
  puts -nonewline $file [join [concat [dict keys $late_nets] {{}}] \n]
  close $file
  # Nets once late stay shielded, so that a net routed again does not
  # settle beside a late net of an earlier round
  foreach name [dict keys $late_nets] {
    dict set shielded $name 1
  }
  set file [open $build/eco_shielded.txt w]
  puts -nonewline $file [join [concat [dict keys $shielded] {{}}] \n]
  close $file
  set routed {}
  foreach tag $held_tags {
    foreach name [read_names $build/${tag}_hold_open.txt] {
      dict set routed $name 1
    }
  }
  set file [open $build/eco_routed.txt w]
  puts -nonewline $file [join [concat [dict keys $routed] {{}}] \n]
  close $file
  set late_routed [lmap name [dict keys $late_nets] {expr {[dict exists $routed $name] ? $name : [continue]}}]
  set file [open $build/eco_late_routed.txt w]
  puts -nonewline $file [join [concat $late_routed {{}}] \n]
  close $file
  set restored [restore_detours $build/eco_late_routed.txt eco_detours$round]
  puts [exec python3 scripts/eco_coupling.py --spef $build/eco_slow.spef --victims $build/eco_late_nets.txt \
    --candidates $build/eco_routed.txt --min $late_coupling --out $build/eco_aggressors.txt 2>@1]
  set aggressors [lmap line [read_names $build/eco_aggressors.txt] {
    expr {[lindex $line 0] in $::restored_nets ? [continue] : [lindex $line 0]}
  }]
  if {![llength $aggressors] && !$restored} {
    break
  }
  if {[llength $aggressors]} {
    take_up_wires $aggressors
    set ::hold_shield $build/eco_shielded.txt
    lappend held_tags eco_shield$round
    route_held_clean eco_shield$round
    unset ::hold_shield
  }
  check_routes "shield round $round, $restored nets given the repair stage's wiring, [llength $aggressors] nets routed again"
  extract_corners $build/eco.spef [dict create slow $build/eco_slow.spef fast $build/eco_fast.spef]
  report_slack "shield round $round"
}

# Release 1.3 edits, routed the same way
# The status reset mend and the TDO scan enable add two cells to the
# routed ECO (eco/status_reset.tcl). Only the nets whose connections they
# change are routed again, around the held wires.
source eco/status_reset.tcl
set count [route_held_clean mend]
check_routes "status reset mend, $count nets routed around the held wires"
extract_corners $build/eco.spef [dict create slow $build/eco_slow.spef fast $build/eco_fast.spef]
report_slack "status reset mend"
save_stage eco

# Results at both corners, functional mode
set ::SIGNOFF_MODE func
read_sdc $::env(SDC)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_limits.rpt
set file [open $build/eco_limits.rpt]
set text [read $file]
close $file
puts $text
report_slack "routed around the held wires"
if {[regexp {VIOLATED} $text]} {
  error "eco: pins over a load, slew or fanout limit, listed in $build/eco_limits.rpt"
}
