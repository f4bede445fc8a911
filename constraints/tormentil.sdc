# Top level constraints

# Mode
# The layout flow reads this file with no mode set. It then gets the
# functional clocks with the test inputs free, so that repair also sees
# the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {layout func bist shift capture}} {
  error "tormentil.sdc: unknown mode $mode"
}
set test [expr {$mode in {shift capture}}]

# Clocks
if {$test} {
  set core_period 40.0
  set reg_period 40.0
  set tck_period 40.0
  set core_setup 1.2
  set reg_setup 1.2
  set tck_setup 1.2
} else {
  set core_period 8.0
  set reg_period 20.0
  set tck_period 100.0
  set core_setup 0.24
  set reg_setup 0.6
  set tck_setup 3.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $core_setup [get_clocks clk]
set_clock_uncertainty -setup $reg_setup [get_clocks reg_clk]
set_clock_uncertainty -setup $tck_setup [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs by mode
switch $mode {
  layout {
    # Layout holds test_mode off, because every sign-off mode fixes it and
    # repair would otherwise chase the reset bypass paths. scan_en stays
    # free, so that shift paths still get their hold repair.
    set_case_analysis 0 [get_ports test_mode]
  }
  func -
  bist {
    # Functional modes run with scan and the clock gate bypass off
    set_case_analysis 0 [get_ports test_mode]
    # Scan shift is off outside the test modes
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Test mode opens the clock gates and hands every reset to its port
    set_case_analysis 1 [get_ports test_mode]
    # Shift selects the scan inputs of every flop
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds the resets released during shift
    set_case_analysis 1 [get_ports {rst_n reg_rst_n trst_n}]
  }
  capture {
    # Test mode opens the clock gates and hands every reset to its port
    set_case_analysis 1 [get_ports test_mode]
    # scan_en stays free here. It falls after the last shift edge and
    # rises after the capture edge, so this mode times its paths into
    # every scan flop at the test period, and the shift paths with them.
    # The tester holds the resets released during capture
    set_case_analysis 1 [get_ports {rst_n reg_rst_n trst_n}]
  }
}

# Drivers and loads
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

proc budget {anchor patterns input output} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$anchor -max $input $inputs
    set_input_delay {*}$anchor -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$anchor -max $output $outputs
    set_output_delay {*}$anchor -min 0.0 $outputs
  }
}

set core [at_mean_arrival clk]
set reg [at_mean_arrival reg_clk]
set jtag [at_mean_arrival tck]

# Streams on clk
budget $core {ref*} 4.0 4.0
budget $core {rx*} 3.2 3.2
budget $core {out*} 3.6 3.6

# Register port on reg_clk
budget $reg {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*} 8.0 8.0

# TAP on tck
set share [expr {0.4 * $tck_period}]
budget $jtag {tms tdi tdo} $share $share

# Scan ports on clk, with a fifth of the period outside the test modes
if {$test} {
  set share [expr {0.4 * $core_period}]
} else {
  set share [expr {0.2 * $core_period}]
}
budget $core {test_mode scan_en scan_in* scan_out*} $share $share

# scan_en in capture, against each clock
# The tester moves scan_en once, at its share of the period after the
# edge that all three clocks share in test, and each clock's scan flops
# see that edge at their own tree's mean arrival, nanoseconds apart
# between the clocks. scan_en therefore gets the same share on
# reg_clk and tck, and each scan enable is timed exactly from its own
# clock's copy. A copy of another clock would shift the edge by the
# difference of the two trees, which the tester does not see, so it keeps
# only the bound of a crossing.
if {$mode eq "capture"} {
  foreach anchor [list $reg $jtag] {
    set_input_delay {*}$anchor -max $share -add_delay [get_ports scan_en]
    set_input_delay {*}$anchor -min 0.0 -add_delay [get_ports scan_en]
  }
  foreach clock {clk reg_clk tck} {
    set enables {}
    foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
      if {[get_property $pin lib_pin_name] eq "SCE"} {
        lappend enables $pin
      }
    }
    if {[llength $enables]} {
      # Only scan_en reaches a scan enable, so this bounds just the copies of the other clocks, to one test period, and the capture mode already has no hold check across clocks
      set_max_delay $core_period -ignore_clock_latency -from [get_clocks [lsearch -all -inline -not {clk reg_clk tck} $clock]] -to $enables
    }
  }
}

# Chains from one link to the next
# Each link's chains end in a lockup latch that opens half a cycle late,
# and its timing views keep the scan arcs whatever scan_en holds. Shift
# runs at the test period, where the half cycle is 20 ns.
set chain_outs [get_pins -quiet u_link*/scan_out*]
set chain_ins [get_pins -quiet u_link*/scan_in*]
# The links are hard macros at sign-off and in the layout, where the chain
# ends at the scan_in pin, and hierarchical instances in flat timing, where
# it passes that pin on its way to the first flop of the chain.
# Synthesis, which keeps the links as black boxes, may not know the
# property; it times no link pins either way.
if {[catch {get_property [lindex [get_cells -quiet u_link*] 0] is_hierarchical} chain_flat]} {
  set chain_flat 0
}
if {$mode in {func bist} && $chain_flat} {
  # scan_en is held at 0 here, and with scan_en at 0 a link's scan inputs reach no register that the link uses: the routed equivalence proves the link's routed netlist, scan_en tied to 0 and scan_out left out, equal to its RTL, in which scan_in feeds only the lockup latch before scan_out
  set_false_path -through $chain_outs -through $chain_ins
} elseif {$mode in {func bist}} {
  # scan_en is held at 0 here, and with scan_en at 0 a link's scan inputs reach no register that the link uses: the routed equivalence proves the link's routed netlist, scan_en tied to 0 and scan_out left out, equal to its RTL, in which scan_in feeds only the lockup latch before scan_out
  set_false_path -through $chain_outs -to $chain_ins
}
if {$mode eq "layout"} {
  # Layout leaves scan_en free only for the shift paths' hold repair, and shift is timed at the test period, so the chain between links keeps its hold check here but no setup check at the functional period
  set_false_path -setup -through $chain_outs -to $chain_ins
  if {![info exists ::env(TIMING_VIEWS)]} {
    # scan_en changes only between shift and capture, and the capture mode, which leaves it free, times it at the test period; func and bist hold it at 0 and shift at 1. Its tree across the die therefore keeps its hold check here but no setup check at the functional period. The timing views keep its setup arc, so that the chip can time it at its own test period.
    set_false_path -setup -from [get_ports scan_en]
  }
}

# Resets
if {!$test} {
  # Each reset asserts asynchronously and is released through rst_sync, so its port is only bounded, to one core period
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n trst_n}]
  # A reset has no clock at the port, so it has no hold relation to check
  set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]
}

# Clock crossings
if {!$test} {
  # The three clocks come from separate oscillators with no fixed phase, so paths between them are kept only for the bounds below
  set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks reg_clk] -group [get_clocks tck]
  foreach {launch capture} {reg_clk clk clk reg_clk tck clk clk tck} {
    # Crossings end in two-flop synchronizers or in held words that a synchronized level qualifies, so only their delay is bounded
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # A synchronizer samples an unrelated edge, so no hold relation exists across the crossing
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
if {$mode eq "shift"} {
  foreach {launch capture} {reg_clk clk clk reg_clk tck clk clk tck} {
    set functional_inputs {}
    foreach pin [all_registers -clock $capture -edge_triggered -data_pins] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend functional_inputs $pin
      }
    }
    # Shift selects every flop's scan input, so a path from another clock into a functional D input carries no data in this mode, and chains change clock only through lockup latches into scan inputs, which keep their check
    set_false_path -hold -from [get_clocks $launch] -to $functional_inputs
  }
}
if {$mode eq "capture"} {
  foreach {launch capture} {reg_clk clk clk reg_clk tck clk clk tck} {
    # A capture pattern pulses one clock and holds the others still, because reg_clk and tck flops feed clk flops directly and two pulses would race, so no hold check spans two clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
