# Port timing of a level from its netlists

foreach name {PORT_LEVEL PORT_CORNER PORT_NETLIST PORT_SPEF PORT_SLEW PORT_OUT} {
  if {![info exists ::env($name)]} {
    puts "ports: $name is not set"
    exit 1
  }
}
set level $::env(PORT_LEVEL)
set corner $::env(PORT_CORNER)
set slew $::env(PORT_SLEW)
set sdc constraints/$level.sdc
set inputs [list $::env(PORT_NETLIST) $::env(PORT_SPEF) $sdc]
set partition_netlist ""
if {$level eq "tormentil"} {
  foreach name {PORT_PARTITION_NETLIST PORT_PARTITION_SPEF} {
    if {![info exists ::env($name)]} {
      puts "ports: $name is not set, and the top needs it"
      exit 1
    }
  }
  set partition_netlist $::env(PORT_PARTITION_NETLIST)
  set partition_spef $::env(PORT_PARTITION_SPEF)
  lappend inputs $partition_netlist $partition_spef
}

# Check the inputs
set missing 0
foreach file $inputs {
  if {![file readable $file]} {
    puts "ports: $file is missing"
    set missing 1
  }
}
if {$missing} {
  exit 1
}

# Cell and SRAM timing of this corner alone
# The SRAM views stop at -55 C, the nearest to the cells' -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  puts "ports: no corner $corner, only [dict keys $corner_files]"
  exit 1
}
lassign [dict get $corner_files $corner] cell_corner sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Netlists, the partition's first so that the top links it
if {$partition_netlist ne ""} {
  read_verilog $partition_netlist
}
read_verilog $::env(PORT_NETLIST)
link_design $level

# Partition instances, as the linked top names them
set partitions {}
if {$level eq "tormentil"} {
  foreach instance [get_cells -quiet *] {
    if {[get_property $instance ref_name] eq "rxlink"} {
      lappend partitions [get_full_name $instance]
    }
  }
  if {[llength $partitions] != 4} {
    puts "ports: expected four partitions in $::env(PORT_NETLIST), found [llength $partitions]"
    exit 1
  }
}

# Parasitics of the level and of every copy of the partition
proc read_parasitics {} {
  global partitions partition_spef
  read_spef $::env(PORT_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $partition_spef
  }
}
read_parasitics

# Constraints as the timing views read them
set ::env(TIMING_VIEWS) 1
unset -nocomplain ::env(SIGNOFF_MODE) ::SIGNOFF_MODE
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]

# Read the parasitics again, because loads set by the SDC are timed wrongly until then
read_parasitics

# Time the resets against the clock, as the views do
# The constraints bound each reset port by a delay that ignores the clock
# tree, while the views give its recovery against the clock.
set resets [get_ports -quiet {rst_n reg_rst_n trst_n}]
unset_path_exceptions -setup -from $resets

# Every driver must have parasitics, or its delays are guesses
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated} $annotation -> unannotated]} {
  puts "ports: no count of unannotated drivers in the annotation report"
  exit 1
}
if {$unannotated > 0} {
  puts "ports: $unannotated drivers have no parasitics"
  exit 1
}

# Clock ports and data ports
set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
puts "ports: $level at $corner, [llength $data_inputs] inputs, [llength $outputs] outputs, [llength $clocks] clocks, slew $slew ns"

# Worst figure of each port, clock edge and transition
# Inputs give the setup and hold constraints that the views tabulate:
# the delay from the port less the clock delay plus the check's margin,
# with the derates and without the clock uncertainty. Outputs give the
# delay from the clock edge to the port without the derates, which the
# views leave to the user. Delays are taken from the stored arrivals, since
# a path end's own arrival holds the cycle that its check chose.
set table [open $::env(PORT_OUT) w]
puts $table "port\tclock\tedge\tfigure\ttransition\tvalue_ns\tpoint"
set count 0

proc record {port clock edge figure transition value point} {
  global table count
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%s" [get_full_name $port] [get_name $clock] $edge $figure $transition $value $point]
  incr count
}

# Setup and hold at the inputs, one clock at a time
foreach clock $clocks {
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach transition {rise fall} {
        foreach {figure path_delay} {setup max hold min} {
          foreach end [find_timing_paths -${transition}_from $port -${edge}_to $clock -path_delay $path_delay -group_path_count 1] {
            if {![$end is_check]} {
              continue
            }
            set path [$end path]
            set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
            set clock_delay [expr {[$end target_clk_delay] * 1e9}]
            set margin [expr {[$end margin] * 1e9}]
            if {$figure eq "setup"} {
              set value [expr {$delay - $clock_delay + $margin}]
            } else {
              set value [expr {$clock_delay - $delay + $margin}]
            }
            record $port $clock $edge $figure $transition $value [get_full_name [get_property $end endpoint]]
          }
        }
      }
    }
  }
  puts "ports: $level at $corner, inputs on [get_name $clock] done, $count figures so far"
}

# Clock to output, without derates, one clock at a time
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock $clocks {
  set_output_delay 0 -clock $clock $outputs
  lassign [$clock waveform] rise_time fall_time
  set edge_time [dict create rise [expr {$rise_time * 1e9}] fall [expr {$fall_time * 1e9}]]
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach transition {rise fall} {
        foreach {figure path_delay} {late max early min} {
          foreach end [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay $path_delay -group_path_count 1] {
            if {![$end is_output_delay]} {
              continue
            }
            set value [expr {[[$end path] arrival] * 1e9 - [dict get $edge_time $edge]}]
            record $port $clock $edge $figure $transition $value [get_full_name [get_property $end startpoint]]
          }
        }
      }
    }
  }
  puts "ports: $level at $corner, outputs on [get_name $clock] done, $count figures so far"
}
close $table
puts "ports: wrote $count figures to $::env(PORT_OUT)"
