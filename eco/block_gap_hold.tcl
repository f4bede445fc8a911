# Block interval ECO: route the open nets around held wires
#
# A scratch session on a copy of the layout in which every routed net is a
# special net (scripts/eco_hold.py). The router sees the held wires as
# fixed shapes, routes the open nets alone, and writes the copy again; the
# calling stage takes the open nets' wiring from it.

set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/settings/$level.tcl
source flow/settings/route.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(RXLINK_LEF)
read_def $::env(HOLD_IN)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion

# Faults that touch an open net
# The held nets' shapes are special wires here, which the router checks
# apart from one another, so it reports spacing faults inside one held
# net that the layout's own wires don't have. Only faults of open nets
# count; the calling stage checks the whole layout once the wiring is in.
proc open_faults {report open} {
  set file [open $report]
  set count 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source] && [dict exists $open [string range $source 4 end]]} {
          incr count
          break
        }
      }
    }
  }
  close $file
  return $count
}
set open {}
set file [open $::env(HOLD_OPEN)]
foreach name [split [string trim [read $file]] \n] {
  dict set open $name 1
}
close $file

# One call of the router: where faults of open nets remain, the calling
# stage frees the cells under them and starts again, which served better
# than further calls on the same held wires. Antennas are cured with metal
# bridges alone, which come back with the wiring: a diode that the router
# put in here would not reach the layout.
detailed_route -output_drc $::env(HOLD_DRC) -droute_end_iter $route_iterations -verbose 1 -bridge_antennas
puts "hold: [open_faults $::env(HOLD_DRC) $open] faults of open nets"
write_def $::env(HOLD_OUT)
