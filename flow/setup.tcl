# Layout setup for every stage

set level $::env(LEVEL)
if {[info exists ::env(BUILD_DIR)]} {
  set build $::env(BUILD_DIR)
} else {
  set build build/$level
}
file mkdir $build
puts "layout: $level in $build"

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/settings/$level.tcl

# Partition views for the top
set partition_lef ""
set partition_lib ""
if {$level eq "tormentil"} {
  set partition_lef build/rxlink/views/rxlink.lef
  if {[info exists ::env(RXLINK_LEF)]} {
    set partition_lef $::env(RXLINK_LEF)
  }
  set partition_lib build/rxlink/views/rxlink_slow.lib
  if {[info exists ::env(RXLINK_LIB)]} {
    set partition_lib $::env(RXLINK_LIB)
  }
}

# Timing views at the slow and fast corners
# Repair at the slow corner alone left hold misses at the fast one, where
# the clock trees' skews differ. No clock is generated, so the corners'
# latencies do not mix.
# The cells' Liberty is the flow platform's, which sign-off reads. The
# kit's own is a later revision whose slow tables read paths up to
# 0.19 ns slower than sign-off on the same wires (flow-to-sign-off
# correlation record). The single-port SRAM's Liberty stays the kit's:
# the platform's copy gives a pin's capacitance limit in farads.
define_corners slow fast
foreach {corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
  if {$partition_lib ne ""} {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $partition_lib]
  }
}

# Write a stage's database and DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
  puts "layout: wrote $build/$name.odb and $build/$name.def"
}

# Read a stage's database with the design's constraints
proc load_stage {name} {
  global build
  read_db $build/$name.odb
  read_sdc $::env(SDC)
}

# Scan twins of the plain flops
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Find the one macro whose instance is named, or that sits in the named wrapper
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^[string map {. \\.} $name](\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "layout: $name names [llength $found] macros"
  }
  return [lindex $found 0]
}

# Height of a macro in microns
proc macro_height {name} {
  set master [[find_macro $name] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}


# Extraction at the timing corners
source flow/extract.tcl
