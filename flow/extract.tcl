# Extraction of the routed wires at the timing corners

# Extract the routed wires and read them at each corner as sign-off does
# Sign-off extracts with the technology LEF's cut resistances and the
# platform's rules, and scales capacitance to 1.12 of that at its slow
# corner and 0.88 at its fast one. The extraction here runs on the
# router's engine for timing (the router file that EXTRACTION_HOOK
# names) at the context depth of the route settings, and the router's
# default engine is selected again afterwards. So run, it reads 0.7%
# more capacitance than sign-off's on the same layouts, and the factors
# are sign-off's over 1.007 (extraction_c_factor in the route settings).
# The platform's wire settings write cut resistances of a tenth of the
# LEF's into the database, where extraction reads them, so the LEF's are
# put back first and the wire settings again afterwards, for the
# estimates of later repairs. Writes $spef at the nominal capacitance,
# and for each corner in the dictionary $corners the file that it names,
# which is then read for that corner.
source $::env(EXTRACTION_HOOK)
proc extract_corners {spef corners} {
  global platform extraction_c_factor
  set file [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  set cuts {}
  while {[gets $file line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp "^END\\s+$layer\\s*\$" $line]} {
      set layer ""
    }
  }
  close $file
  set expected {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2}
  if {[lsort [dict keys $cuts]] ne [lsort $expected]} {
    error "layout: cut resistances found for [dict keys $cuts] in $platform/lef/sg13g2_tech.lef, not for $expected"
  }
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set cuts [dict size $cuts]
  global extraction_context_depth
  set engine [extraction_engine timing]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -context_depth $extraction_context_depth
  extraction_engine default
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  dict for {corner corner_spef} $corners {
    set factor [dict get $extraction_c_factor $corner]
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF"]
    if {$scaled eq $text} {
      error "layout: $spef has no *C_UNIT 1 PF line to scale"
    }
    set file [open $corner_spef w]
    puts -nonewline $file $scaled
    close $file
    if {[dict size $corners] > 1} {
      read_spef -corner $corner $corner_spef
    } else {
      read_spef $corner_spef
    }
  }
  source $platform/setRC.tcl
  puts "layout: extracted $spef by engine $engine at context depth $extraction_context_depth with $cuts cut resistances from the LEF, read at [join [dict keys $corners] {, }]"
}
