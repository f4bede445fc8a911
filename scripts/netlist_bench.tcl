# Netlist reader for the netlist benches

proc usage {} {
  puts stderr "usage: tclsh netlist_bench.tcl OUT_DIR NETLIST \[PARTITION_NETLIST\] \[option value ...\]"
  puts stderr "options: -clocks LIST -resets LIST -data PATTERNS -chains N"
  exit 2
}

if {[llength $argv] < 2} {
  usage
}
set out_dir [lindex $argv 0]
set netlist [lindex $argv 1]
set partition_netlist ""
set rest [lrange $argv 2 end]
if {[llength $rest] % 2 == 1} {
  set partition_netlist [lindex $rest 0]
  set rest [lrange $rest 1 end]
}
set options [dict create -clocks {clk reg_clk tck} -resets {rst_n reg_rst_n trst_n} \
  -data {*_tdata reg_rdata scan_out} -chains 16]
foreach {key value} $rest {
  if {![dict exists $options $key]} {
    usage
  }
  dict set options $key $value
}

# Stop with a message and exit 1
proc fail {message} {
  puts "netlist: $message"
  exit 1
}

# Split a netlist into tokens
proc tokens {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  return [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|\S} $text]
}

# Strip the escape from a name
proc plain {token} {
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  return $token
}

# Expand a sized constant into bits, most significant first
proc constant_bits {token} {
  if {![regexp {^([0-9]*)'[sS]?([bBoOdDhH])(.*)$} $token -> width base digits]} {
    fail "bad constant $token"
  }
  set digits [string tolower [string map {_ ""} $digits]]
  switch -- [string tolower $base] {
    b {set bits [split $digits ""]}
    h {
      set bits {}
      foreach digit [split $digits ""] {
        if {$digit in {x z}} {
          lappend bits $digit $digit $digit $digit
        } else {
          lappend bits {*}[split [format %04b [scan $digit %x]] ""]
        }
      }
    }
    d {set bits [split [string trimleft [format %064b $digits] 0] ""]}
    default {fail "unsupported constant $token"}
  }
  if {$width eq ""} {
    set width [llength $bits]
  }
  while {[llength $bits] < $width} {
    set bits [linsert $bits 0 0]
  }
  return [lmap bit [lrange $bits end-[expr {$width - 1}] end] {string cat "'" $bit}]
}

# Step through the token list
proc next {} {
  global token_list position
  return [lindex $token_list [incr position]]
}

proc peek {} {
  global token_list position
  return [lindex $token_list [expr {$position + 1}]]
}

proc expect {wanted} {
  set token [next]
  if {$token ne $wanted} {
    global position
    fail "expected '$wanted' at token $position, found '$token'"
  }
}

# Expand a named vector or scalar into bits, most significant first
proc name_bits {module name} {
  global ranges
  if {[dict exists $ranges $module $name]} {
    lassign [dict get $ranges $module $name] msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set index $msb} {1} {incr index $step} {
      lappend bits "$name\[$index\]"
      if {$index == $lsb} {
        break
      }
    }
    return $bits
  }
  return [list $name]
}

# Expand a connection expression into bits, most significant first
proc expression {module} {
  set token [peek]
  if {$token eq ")"} {
    return {}
  }
  next
  if {$token eq "\{"} {
    set bits {}
    if {[string is digit -strict [peek]]} {
      set count [next]
      expect "\{"
      set inner [expression $module]
      expect "\}"
      expect "\}"
      for {set copy 0} {$copy < $count} {incr copy} {
        lappend bits {*}$inner
      }
      return $bits
    }
    while {1} {
      lappend bits {*}[expression $module]
      set token [next]
      if {$token eq "\}"} {
        return $bits
      }
      if {$token ne ","} {
        fail "bad concatenation in $module near '$token'"
      }
    }
  }
  if {[string first "'" $token] >= 0} {
    return [constant_bits $token]
  }
  set name [plain $token]
  if {[peek] eq "\["} {
    next
    set high [next]
    if {[peek] eq ":"} {
      next
      set low [next]
      expect "\]"
      set step [expr {$high >= $low ? -1 : 1}]
      set bits {}
      for {set index $high} {1} {incr index $step} {
        lappend bits "$name\[$index\]"
        if {$index == $low} {
          break
        }
      }
      return $bits
    }
    expect "\]"
    return [list "$name\[$high\]"]
  }
  return [name_bits $module $name]
}

# Read an optional range as {msb lsb}
proc range {} {
  if {[peek] ne "\["} {
    return {}
  }
  next
  set msb [next]
  expect ":"
  set lsb [next]
  expect "\]"
  return [list $msb $lsb]
}

# Read every module of a netlist into the global tables
proc read_netlist {path} {
  global token_list position ranges directions port_order instances assigns
  set token_list [tokens $path]
  set position -1
  set modules {}
  while {[peek] ne ""} {
    set token [next]
    if {$token ne "module"} {
      fail "$path: expected a module, found '$token'"
    }
    set module [plain [next]]
    lappend modules $module
    dict set ranges $module {}
    set port_order($module) {}
    set instances($module) {}
    set assigns($module) {}
    if {[peek] eq "#"} {
      fail "$path: module $module has parameters"
    }
    if {[peek] eq "("} {
      next
      while {[set token [next]] ne ")"} {
        if {$token ne ","} {
          lappend port_order($module) [plain $token]
        }
      }
    }
    expect ";"
    while {[set token [next]] ne "endmodule"} {
      switch -- $token {
        input - output - inout {
          if {[peek] in {wire reg logic}} {
            next
          }
          set bounds [range]
          while {1} {
            set name [plain [next]]
            dict set directions $module $name $token
            if {$bounds ne ""} {
              dict set ranges $module $name $bounds
            }
            if {[next] eq ";"} {
              break
            }
          }
        }
        wire - tri - supply0 - supply1 {
          set bounds [range]
          while {1} {
            set name [plain [next]]
            if {$bounds ne ""} {
              dict set ranges $module $name $bounds
            }
            if {[next] eq ";"} {
              break
            }
          }
        }
        assign {
          set left [expression $module]
          expect "="
          set right [expression $module]
          expect ";"
          if {[llength $left] != [llength $right]} {
            fail "$path: assign of unequal widths in $module"
          }
          lappend assigns($module) $left $right
        }
        "" {
          fail "$path: module $module has no endmodule"
        }
        default {
          set type [plain $token]
          if {[peek] eq "#"} {
            next
            expect "("
            set depth 1
            while {$depth > 0} {
              set token [next]
              if {$token eq "("} {
                incr depth
              } elseif {$token eq ")"} {
                incr depth -1
              } elseif {$token eq ""} {
                fail "$path: unterminated parameters in $module"
              }
            }
          }
          set name [plain [next]]
          expect "("
          set connections {}
          while {[set token [next]] ne ")"} {
            if {$token eq ","} {
              continue
            }
            if {$token ne "."} {
              fail "$path: instance $name in $module has connections by position"
            }
            set pin [plain [next]]
            expect "("
            dict set connections $pin [expression $module]
            expect ")"
          }
          expect ";"
          lappend instances($module) [list $type $name $connections]
        }
      }
    }
  }
  return $modules
}

# Index the nets of one module by canonical name, with their loads and pins
proc index_module {module} {
  global instances assigns alias loads pins cell_of driver
  array unset alias
  array unset loads
  array unset pins
  array unset cell_of
  array unset driver

  # Join the two sides of every assign
  foreach {left right} $assigns($module) {
    foreach a $left b $right {
      set a [canonical $a]
      set b [canonical $b]
      if {$a ne $b} {
        set alias($a) $b
      }
    }
  }

  foreach entry $instances($module) {
    lassign $entry type name connections
    set cell_of($name) $type
    dict for {pin bits} $connections {
      if {[llength $bits] == 1} {
        set net [canonical [lindex $bits 0]]
        set pins($name,$pin) $net
        lappend loads($net) [list $name $pin]
        if {$pin in {Q X Y GCLK}} {
          set driver($net) [list $name $pin]
        }
      } else {
        foreach bit $bits pin_bit [pin_bits $type $pin [llength $bits]] {
          set net [canonical $bit]
          set pins($name,$pin_bit) $net
          lappend loads($net) [list $name $pin_bit]
        }
      }
    }
  }
}

# Name the bits of a bus pin, most significant first
proc pin_bits {type pin width} {
  global ranges
  if {[dict exists $ranges $type $pin]} {
    set bits [name_bits $type $pin]
    if {[llength $bits] == $width} {
      return $bits
    }
  }
  set bits {}
  for {set index [expr {$width - 1}]} {$index >= 0} {incr index -1} {
    lappend bits "$pin\[$index\]"
  }
  return $bits
}

# Follow the assigns to a net's own name
proc canonical {net} {
  global alias
  while {[info exists alias($net)]} {
    set net $alias($net)
  }
  return $net
}

# Classify a cell pin that a chain can pass through
proc cell_kind {type pin} {
  if {$pin eq "SCD"} {
    return flop
  }
  if {$pin eq "D" && [regexp {^sg13g2_dl} $type]} {
    return latch
  }
  if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $type]} {
    return buffer
  }
  if {$pin eq "A" && [regexp {^sg13g2_inv_} $type]} {
    return inverter
  }
  return ""
}

# Find the edge on which a flop captures, which falls behind an odd count of inverters
proc clock_edge {inst} {
  global pins cell_of driver
  set net $pins($inst,CLK)
  set inverted 0
  for {set depth 0} {$depth < 64 && [info exists driver($net)]} {incr depth} {
    lassign $driver($net) cell pin
    set type $cell_of($cell)
    if {[regexp {^sg13g2_inv_} $type]} {
      set inverted [expr {!$inverted}]
      set net $pins($cell,A)
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $type]} {
      set net $pins($cell,A)
    } elseif {$pin eq "GCLK"} {
      set net $pins($cell,CLK)
    } else {
      break
    }
  }
  return [expr {$inverted ? "fall" : "rise"}]
}

# Follow chain k of a module from its scan input to its scan output
# The result holds the length, inversions, latches, end index, elements and partition lengths.
proc trace_chain {module k partition} {
  global pins cell_of loads partition_chains
  set net [canonical "scan_in\[$k\]"]
  set outputs {}
  foreach bit [name_bits $module scan_out] {
    dict set outputs [canonical $bit] $bit
  }
  set length 0
  set inversions 0
  set latches 0
  set elements {}
  set parts {}
  set seen {}
  set previous_edge ""
  while {1} {
    # Collect the chain inputs that this net reaches through buffers
    set sinks {}
    set frontier [list $net $inversions]
    while {[llength $frontier]} {
      set frontier [lassign $frontier here parity]
      if {[dict exists $outputs $here]} {
        lappend sinks [list port [dict get $outputs $here] {} $parity]
      }
      if {![info exists loads($here)]} {
        continue
      }
      foreach load $loads($here) {
        lassign $load inst pin
        set type $cell_of($inst)
        if {$type eq $partition && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend sinks [list partition $inst $index $parity]
          continue
        }
        switch -- [cell_kind $type $pin] {
          flop {lappend sinks [list flop $inst {} $parity]}
          latch {lappend sinks [list latch $inst {} $parity]}
          buffer {lappend frontier $pins($inst,X) $parity}
          inverter {lappend frontier $pins($inst,Y) [expr {!$parity}]}
        }
      }
    }
    if {[llength $sinks] == 0} {
      fail "$module chain $k stops at net $net after $length flops"
    }
    if {[llength $sinks] > 1} {
      fail "$module chain $k forks after $length flops into [lmap sink $sinks {lindex $sink 1}]"
    }
    lassign [lindex $sinks 0] kind inst index inversions
    if {[dict exists $seen $inst]} {
      fail "$module chain $k loops at $inst"
    }
    dict set seen $inst 1
    switch -- $kind {
      port {
        if {![regexp {\[([0-9]+)\]$} $inst -> end]} {
          fail "$module chain $k ends at $inst"
        }
        return [list $length $inversions $latches $end $elements $parts]
      }
      flop {
        incr length
        lappend elements $inst
        set net $pins($inst,Q)
        set edge [clock_edge $inst]
        if {$previous_edge eq "rise" && $edge eq "fall"} {
          puts "netlist: $module chain $k: falling-edge flop $inst follows a rising-edge flop, so it shifts in the same cycle"
        }
        set previous_edge $edge
      }
      latch {
        incr latches
        lappend elements $inst
        set net $pins($inst,Q)
      }
      partition {
        lassign [lindex $partition_chains $index] part_length part_inversions part_latches part_end
        incr length $part_length
        incr latches $part_latches
        set inversions [expr {$inversions ^ $part_inversions}]
        lappend parts $inst $part_length
        lappend elements "$inst/scan_in\[$index\]"
        set previous_edge rise
        if {![info exists pins($inst,scan_out\[$part_end\])]} {
          fail "$module chain $k: $inst/scan_out\[$part_end\] is open"
        }
        set net $pins($inst,scan_out\[$part_end\])
      }
    }
  }
}

# Trace every chain of a module and report each
proc trace_module {module partition report} {
  global options instances
  set chains {}
  set flops 0
  foreach entry $instances($module) {
    if {[dict exists [lindex $entry 2] SCD]} {
      incr flops
    }
  }
  set chained 0
  for {set k 0} {$k < [dict get $options -chains]} {incr k} {
    set chain [trace_chain $module $k $partition]
    lassign $chain length inversions latches end elements parts
    if {$end != $k} {
      fail "$module chain $k ends at scan_out\[$end\]"
    }
    set own $length
    foreach {inst part_length} $parts {
      incr own -$part_length
    }
    incr chained $own
    set split ""
    if {[llength $parts]} {
      set split " ([join [lmap {inst part_length} $parts {string cat "$inst " $part_length}] {, }], own $own)"
    }
    puts [format "netlist: %s chain %2d: %4d flops%s, %d lockup latches, %d inversions" \
      $module $k $length $split $latches $inversions]
    puts $report "$module chain $k length $length latches $latches inversions $inversions parts {$parts}"
    puts $report "  [join $elements { }]"
    lappend chains $chain
  }
  puts "netlist: $module has $flops scan flops, $chained of them on the chains"
  if {$chained != $flops} {
    puts "netlist: $module has [expr {$flops - $chained}] scan flops off the chains"
  }
  return $chains
}

# Read the netlists
file mkdir $out_dir
set ranges [dict create]
set directions [dict create]
set partition ""
set partition_chains {}
if {$partition_netlist ne ""} {
  puts "netlist: reading $partition_netlist"
  set partition_modules [read_netlist $partition_netlist]
  if {[llength $partition_modules] != 1} {
    fail "$partition_netlist holds [llength $partition_modules] modules, not one"
  }
  set partition [lindex $partition_modules 0]
}
puts "netlist: reading $netlist"
set top_modules [read_netlist $netlist]
set top [lindex $top_modules end]
if {[llength $top_modules] != 1} {
  fail "$netlist holds [llength $top_modules] modules, not one"
}
if {$partition ne "" && [lsearch -index 0 $instances($top) $partition] < 0} {
  fail "$top instantiates no $partition"
}

# Trace the scan chains, partition first
set report [open $out_dir/chains.txt w]
if {[dict get $options -chains] > 0 && [dict exists $directions $top scan_in]} {
  if {$partition ne ""} {
    index_module $partition
    set partition_chains [trace_module $partition "" $report]
  }
  index_module $top
  set chains [trace_module $top $partition $report]
} else {
  set chains {}
  puts "netlist: scan chains not traced"
}
close $report

# Write the chain lengths and inversions for the bench
set channel [open $out_dir/chains.svh w]
puts $channel "// Generated by scripts/netlist_bench.tcl from $netlist"
puts $channel "localparam int CHAINS = [llength $chains];"
if {[llength $chains]} {
  puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [lmap chain $chains {lindex $chain 0}] {, }]};"
  puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join [lmap chain $chains {expr {[lindex $chain 1] & 1}}] {, }]};"
}
close $channel

# Write the ports, the design and its clocks, resets and control outputs for the bench
set clocks {}
set resets {}
set controls {}
set channel [open $out_dir/dut.svh w]
puts $channel "// Generated by scripts/netlist_bench.tcl from $netlist"
foreach port $port_order($top) {
  set direction [dict get $directions $top $port]
  set width ""
  if {[dict exists $ranges $top $port]} {
    set width "\[[join [dict get $ranges $top $port] :]\] "
  }
  if {$direction eq "input"} {
    set start "'0"
    if {$port in [dict get $options -resets]} {
      set start "1'b1"
      lappend resets $port
    }
    if {$port in [dict get $options -clocks]} {
      lappend clocks $port
    }
    puts $channel "logic $width$port = $start;"
  } else {
    puts $channel "wire $width$port;"
    set data 0
    foreach pattern [dict get $options -data] {
      if {[string match $pattern $port]} {
        set data 1
      }
    }
    if {$direction eq "output" && !$data} {
      lappend controls $port
    }
  }
  puts $channel "`define PORT_$port"
}
puts $channel "$top dut ([join [lmap port $port_order($top) {string cat ".$port" "($port)"}] {, }]);"
puts $channel ""
puts $channel "task automatic set_clocks(bit level);"
foreach port $clocks {
  puts $channel "  $port = level;"
}
puts $channel "endtask"
puts $channel ""
puts $channel "task automatic set_resets(bit asserted);"
foreach port $resets {
  puts $channel "  $port = !asserted;"
}
puts $channel "endtask"
puts $channel ""
puts $channel "localparam int CONTROLS = [llength $controls];"
puts $channel "localparam string CONTROL_NAMES \[CONTROLS\] = '{[join [lmap port $controls {string cat {"} $port {"}}] {, }]};"
puts $channel ""
puts $channel "function automatic bit control_unknown(int index);"
puts $channel "  case (index)"
set index 0
foreach port $controls {
  puts $channel "    $index: return \$isunknown($port);"
  incr index
}
puts $channel "    default: return 1'b1;"
puts $channel "  endcase"
puts $channel "endfunction"
puts $channel ""
puts $channel "function automatic string control_value(int index);"
puts $channel "  case (index)"
set index 0
foreach port $controls {
  puts $channel "    $index: return \$sformatf(\"%b\", $port);"
  incr index
}
puts $channel "    default: return \"?\";"
puts $channel "  endcase"
puts $channel "endfunction"
close $channel

puts "netlist: $top has [llength $port_order($top)] ports, clocks {$clocks}, resets {$resets}"
puts "netlist: control outputs {$controls}"
puts "netlist: wrote $out_dir/dut.svh, $out_dir/chains.svh and $out_dir/chains.txt"
