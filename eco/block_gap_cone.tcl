# Block interval ECO: cone copy

source flow/setup.tcl
source flow/settings/route.tcl
set released $::env(RELEASED_DIR)
read_db $released/eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_block_gap_
set changed_registers {
  u_regif.core_rdata[*] u_tap.dr_shift[*]
  u_regif.blocks_seen u_regif.gap_open u_regif.gap_count[*] u_regif.gap_max[*] u_regif.gap_passed
}
set sequential {^sg13g2_(s?dfr|sdf|dll|dlh|dfrbp|s?lgcp|edf)}

# List the database's registers
set file [open $build/cone_registers.txt w]
foreach inst [$block getInsts] {
  if {[regexp $sequential [[$inst getMaster] getName]]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file

# Trace the changed registers' cones in the new netlist
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $partition_lef]
puts [exec python3 scripts/eco_cone.py --old $released/synth.v --new $::env(NETLIST) --lef {*}$lefs \
  --liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib --db-registers $build/cone_registers.txt --changed {*}$changed_registers --prefix $prefix \
  --out $build/cone_patch.tsv 2>@1]

# Net behind an input port, after its port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cone: no port $name"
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

# Net on a pin of an existing instance
proc pin_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cone: no instance $inst_name in the database"
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cone: $inst_name has no net on $pin_name"
  }
  return [$pin getNet]
}

# Apply the patch
set nets {}
set created {}
set new_flops {}
set neighbours {}
set groups {}
set old_d_nets {}
set touched {}
set file [open $build/cone_patch.tsv]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    net {
      dict set nets [lindex $fields 1] [odb::dbNet_create $block [lindex $fields 1]]
    }
    port {
      dict set nets [lindex $fields 1] [port_net [lindex $fields 2]]
    }
    reg - macro {
      dict set nets [lindex $fields 1] [pin_net [lindex $fields 2] [lindex $fields 3]]
    }
    cell {
      set master [$db findMaster [lindex $fields 2]]
      lappend created [odb::dbInst_create $block $master [lindex $fields 1]]
    }
    group {
      dict set groups [lindex $fields 1] [lrange $fields 2 end]
    }
    flop {
      lassign $fields - name master register group
      if {![dict exists $scan_twin $master]} {
        error "cone: $master of $register has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
      lappend created $inst
      lappend new_flops $inst
      dict set neighbours [$inst getName] [dict get $groups $group]
    }
    pin {
      lassign $fields - name pin net
      [[$block findInst $name] findITerm $pin] connect [dict get $nets $net]
    }
    d {
      lassign $fields - name net
      set pin [[$block findInst $name] findITerm D]
      set old [$pin getNet]
      $pin disconnect
      $pin connect [dict get $nets $net]
      lappend old_d_nets [$old getName]
      dict set touched [$old getName] 1
    }
    default {
      error "cone: unknown record in $build/cone_patch.tsv: $line"
    }
  }
}
close $file
dict for {name net} $nets {
  dict set touched [$net getName] 1
}
puts "cone: [llength $old_d_nets] D inputs of existing registers moved to new cones"

# Note the new cells, and the existing registers of each new flop's clock
# and reset, for the later stages
set file [open $build/cone_cells.txt w]
puts $file [join [lmap inst $created {$inst getName}] \n]
close $file
set file [open $build/cone_neighbours.txt w]
dict for {name names} $neighbours {
  puts $file [join [concat [list $name] $names] \t]
}
close $file

# Sweep the gates that the old cones leave without loads
# Only combinational cells are taken, never the clock or scan enable
# trees, port buffers, diodes, taps, fill, macros or registers.
proc sweepable {inst} {
  global sequential diode_cell
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match sg13g2_* $name] || [regexp $sequential $name]} {
    return 0
  }
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] || $name eq $diode_cell
      || [string match *tap* $name] || [$inst isDoNotTouch] || [string match port_buffer* [$inst getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isDoNotTouch])} {
      return 0
    }
    if {$net ne "NULL" && [$pin isInputSignal] && [llength [$net getBTerms]] && [string match sg13g2_buf_* $name]} {
      return 0
    }
  }
  return 1
}

# Take out each driver whose net has no load left, back from the old D nets
set removed 0
set removed_names {}
set queue $old_d_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set diodes {}
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {[[[$pin getInst] getMaster] getName] eq $diode_cell} {
      lappend diodes $pin
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL" || ![sweepable [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  foreach pin [$inst getITerms] {
    set input [$pin getNet]
    if {$input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      dict set touched [$input getName] 1
      if {[$pin isInputSignal]} {
        lappend queue [$input getName]
      }
    }
  }
  lappend removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr removed
  foreach pin $diodes {
    $pin disconnect
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
set file [open $build/cone_removed.txt w]
puts $file [join [lsort $removed_names] \n]
close $file
puts "cone: [expr {[llength $created] - [llength $new_flops]}] cone gates added, [llength $new_flops] flops added, $removed gates removed"

# Nets whose pins changed, for the incremental routing
set file [open $build/cone_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file

# Join the new cells' supply pins
global_connect
save_stage cone
