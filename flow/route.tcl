# Routing stage

source flow/setup.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
load_stage cts
source $::env(LAYOUT_HOOK)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Keep back routing capacity on each layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the partition pins
# The router checks a partition pin against the areas that its abstract
# states, which do not say on which layer the partition's own wire reaches
# its gate or driver. A top wire into a partition input, or from an output
# to a gate here, can then break the rule in the GDS while the router's
# check passes, so a diode goes beside every partition input and beside
# every gate that a partition drives.
if {$level eq "tormentil"} {
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set diodes 0
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock] || [string match RM_IHPSG13_* [[$partition getMaster] getName]]} {
      continue
    }
    foreach pin [$partition getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin isInputSignal]} {
        set targets [list $pin]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        set diode [odb::dbInst_create $block $diode_master "partition_diode_[incr diodes]"]
        lassign [$target getAvgXY] found x y
        if {!$found} {
          set box [[$target getInst] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }

  # Diodes at the gates behind the reference ports
  # The SRAMs reach the north edge, so a reference port above them is wired
  # to its gate across the margin or over an SRAM, up to 700 um, and
  # antenna repair after global routing found no room for a diode at three
  # of them.
  set port_diodes 0
  foreach port [$block getBTerms] {
    if {![string match ref* [$port getName]] || [$port getIoType] ne "INPUT"} {
      continue
    }
    set net [$port getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master "port_diode_[incr port_diodes]"]
      set box [[$load getInst] getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  global_connect
  detailed_placement
  puts "route: $diodes diodes at the partition pins, $port_diodes at the reference ports"
}

# Diodes at the partition's own input pins
# The top's wire into a partition pin adds to the partition's own wire
# from that pin to its first gate, and the abstract states how close the
# two come to the limit: on one input the partition's own Metal4 already
# read a ratio of 197 against 200, and the top's short way into the pin
# then broke it. A diode beside each input pin gives every pin a diffusion
# area in the abstract, which the top's check counts.
if {$level eq "rxlink"} {
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set pin_diodes 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
      continue
    }
    set box [$port getBBox]
    set diode [odb::dbInst_create $block $diode_master "pin_diode_[incr pin_diodes]"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  global_connect
  detailed_placement
  puts "route: $pin_diodes diodes at the input pins"
}

# Global route
# The router ends a global route with overflow and goes on. Overflow over
# the capacity that the adjustments keep back is left for detailed routing
# to settle only where the level's settings accept it (route_overflow):
# after this stage, scripts/check_route_overflow.py reads its log and
# fails the stage on any overflow where they do not. The finishing stage
# fails on any routing violation that remains.
global_route -congestion_report_file $build/route_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
puts "route: at global route"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Sharpen the edges of the delay cells that hold repair added
# A delay cell before an SRAM input drove 0.61 ns into its limit of
# 0.5952 ns, so the slew repair runs again behind the hold repair. Hold
# that this takes back is mended with buffers alone, whose edges are
# sharp enough.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: after repair on global routes"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas

# Fill the rows before detailed routing
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Lift the nets into partitions that are still over the antenna ratio
# The router cannot put a diode inside a partition, and at the top one net
# into a partition pin, which lies below an SRAM of the band, kept a ratio
# of 216 against 200 on the Metal4 wire that runs down past the SRAM to
# the pin, beside its diode. A buffer at the pin did not help, since the
# nearest rows are above the SRAM. Such a net is routed again on Metal5 and
# above, so that only the way into the pin is on Metal4. Any other
# leftover is left to the finishing stage's check, which fails on it.
set left [check_antennas -report_file $build/route_antenna.rpt]
if {$left > 0} {
  set file [open $build/route_antenna.rpt]
  set nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  global_route -start_incremental
  set lifted 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: $build/route_antenna.rpt names net $name, which the layout does not hold"
    }
    set partition_pin ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} {
        set partition_pin $pin
      }
    }
    if {$partition_pin eq ""} {
      continue
    }
    set_net_routing -layers Metal5-$max_signal_layer [get_nets $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # Joining the pin again marks the net for the incremental update
    $partition_pin disconnect
    $partition_pin connect $net
    incr lifted
  }
  global_route -end_incremental
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  puts "route: [llength [lsort -unique $nets]] nets over the antenna ratio after detailed routing, $lifted into partitions routed again on Metal5 and above"
  check_antennas
}
save_stage route
