# Hand-off views of one level at one corner

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set views $::env(VIEWS)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $views
puts "views: $level at the $corner corner from $::env(INPUT)"

# Liberty of this corner alone
# With a second corner loaded, every view would get the slow corner's
# clock to output, which hides hold misses at the top.
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  error "views: no corner $corner, only [dict keys $corner_files]"
}
lassign [dict get $corner_files $corner] cell_corner sram_corner
# The cells' Liberty is the flow platform's, as in every stage.
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {$level eq "tormentil"} {
  read_liberty [file dirname $build]/rxlink/views/rxlink_$corner.lib
}
read_db $build/$::env(INPUT).odb
set block [ord::get_db_block]

# Abstract
write_abstract_lef $views/$level.lef

# Block the signal layers over the whole level
# The grown shapes of the abstract left a quarter of Metal5 open, and the
# top's router led wires through those gaps into spacing faults with the
# shapes beside them. The supply pins' layer keeps its own shapes, so that
# the vias onto the pins stay clear of the obstruction.
source flow/settings/$level.tcl
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set blocked {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend blocked "    LAYER [$layer getName] ;" "      RECT $outline ;"
    if {[$layer getName] eq $max_signal_layer} {
      break
    }
  }
}
set file [open $views/$level.lef]
set text [read $file]
close $file
set at [string first "\n  OBS\n" $text]
if {$at < 0} {
  error "views: $views/$level.lef has no obstruction section"
}
set at [expr {$at + [string length "\n  OBS\n"]}]
set file [open $views/$level.lef w]
puts -nonewline $file "[string range $text 0 [expr {$at - 1}]][join $blocked \n]\n[string range $text $at end]"
close $file
puts "views: [expr {[llength $blocked] / 2}] layers blocked whole in $views/$level.lef"

# Every signal pin must state its antenna areas
# The level above counts its own wires against the gates and diffusion
# that the abstract gives for each pin.
set file [open $views/$level.lef]
set pin ""
set bare {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set signal 0
    set stated 0
  } elseif {$pin ne "" && [regexp {^\s*USE\s+SIGNAL} $line]} {
    set signal 1
  } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA} $line]} {
    set stated 1
  } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
    if {$signal && !$stated} {
      lappend bare $pin
    }
    set pin ""
  }
}
close $file
if {[llength $bare]} {
  error "views: [llength $bare] signal pins of $views/$level.lef state no antenna area, such as [lindex $bare 0]"
}

# Netlist without the fill cells
write_verilog -remove_cells {sg13g2_fill_*} $views/$level.v

# Parasitics of this corner
# The extraction rules hold one model; each corner takes sign-off's
# capacitance factor for it, over the router's own excess.
source flow/settings/route.tcl
source flow/extract.tcl
extract_corners $views/${level}_nominal.spef [dict create $corner $views/${level}_$corner.spef]
file delete $views/${level}_nominal.spef

# Timing model, from constraints without port drivers
if {![info exists ::env(TIMING_VIEWS)]} {
  error "views: TIMING_VIEWS must be set, so that the constraints leave out the port drivers"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "views: wrote $views/$level.lef, $views/$level.v, ${level}_$corner.spef and ${level}_$corner.lib"
