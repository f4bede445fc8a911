# Extraction engine of the router for the flow's timing extraction
#
# flow/extract.tcl calls extraction_engine timing before it extracts the
# routed wires and extraction_engine default afterwards. laypnr 0.25.0
# carries several engines for extract_parasitics: its default one read
# the small nets of both levels up to 17% over sign-off's extraction of
# the same layout and the clock tree's leaf nets 11% over, where the
# engine of commit e6c046fa reads the leaf nets within 1% and halves the
# spread of the setup difference in the partition (flow-to-sign-off
# correlation record, second table). Returns the engine's name.
proc extraction_engine {use} {
  switch -- $use {
    timing { set engine e6c046fa }
    default { set engine main }
  }
  set_extraction_version $engine
  return $engine
}
