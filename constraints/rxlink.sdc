# Receive link partition constraints

# Mode
# The layout flow reads this file with no mode set. It then gets the
# functional clock with the test inputs free, so that repair also sees
# the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {layout func bist shift capture}} {
  error "rxlink.sdc: unknown mode $mode"
}
set test [expr {$mode in {shift capture}}]

# Clock
if {$test} {
  set period 40.0
  set setup 1.2
} else {
  set period 8.0
  set setup 0.24
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
    # Test mode opens the clock gates and hands the reset to its port
    set_case_analysis 1 [get_ports test_mode]
    # Shift selects the scan inputs of every flop
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds the reset released during shift
    set_case_analysis 1 [get_ports rst_n]
  }
  capture {
    # Test mode opens the clock gates and hands the reset to its port
    set_case_analysis 1 [get_ports test_mode]
    # scan_en stays free here. It falls after the last shift edge and
    # rises after the capture edge, so this mode times its paths into
    # every scan flop at the test period, and the shift paths with them.
    # The tester holds the reset released during capture
    set_case_analysis 1 [get_ports rst_n]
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

# Broadcast, configuration, status and BIST handshake
# The top drives each of these from a flop bank placed just above the
# link and registers each output in that bank. The outside share is that
# flop's clock to output (0.5 ns at the slow corner), the top's wire and
# buffer to the pin (0.8 ns) and the skew between the two trees (0.5 ns),
# rounded up to 2.0 ns. The partition keeps 5.76 ns of the 8 ns cycle.
budget $core {bc_* cfg_* sts_* mbist_*} 2.0 2.0

# Receive and cancelled streams
# These pass the top only through its port buffers in the strip south of
# the links, so each budget is the top's (3.2 ns receive, 3.6 ns
# cancelled) plus 0.4 ns for that buffer and its wire.
budget $core {rx_*} 3.6 3.6
budget $core {out_*} 4.0 4.0

# Scan ports
# test_mode is held in every mode and keeps half the period. On scan_en
# the top's tree, which its hold repair lengthened, takes up to 15.5 ns to
# the links at the slow corner, so scan_en has 80% outside. A chain enters either
# from the top's scan_in port or from the previous link's lockup latch,
# which opens half a cycle late, so scan_in has 60% outside. Outside the
# test modes these ports carry no data and get a fifth of the period.
if {$test} {
  budget $core {test_mode} [expr {0.5 * $period}] 0.0
  budget $core {scan_en} [expr {0.8 * $period}] 0.0
  budget $core {scan_in* scan_out*} [expr {0.6 * $period}] [expr {0.4 * $period}]
} else {
  set share [expr {0.2 * $period}]
  budget $core {test_mode scan_en scan_in* scan_out*} $share $share
}

# Reset
if {!$test} {
  # The reset asserts asynchronously and is released through rst_sync, so its port is only bounded, to one period
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
  # A reset has no clock at the port, so it has no hold relation to check
  set_false_path -hold -from [get_ports rst_n]
}
