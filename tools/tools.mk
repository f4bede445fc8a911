# Tool commands

THREADS ?= 4
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)

# Synthesis
# $(call synthesize,LEVEL,TOP,FILES,SDC,PARAMETERS,BLACKBOXES,WORDS)
synthesize = gatesyn tools/synth.tcl level $(1) top $(2) files "$(3)" sdc $(4) \
  parameters "$(5)" blackboxes "$(6)" threads $(THREADS) $(7) \
  liberty "$(SLOW_LIBS)" lef "$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
  netlist $(BUILD)/$(1)/synth.v stages $(BUILD)/$(1)/stages reference $(BUILD)/$(1)/reference.v \
  2>&1 | tee $(BUILD)/$(1)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Synthesis settings by level
# The top's layout estimate called the clock met where its placed paths
# across the band missed it by a tenth of the period, so its paths are
# lengthened by a tenth in the estimate.
SYNTH_WORDS_rxlink ?=
SYNTH_WORDS_tormentil ?= figures "derate 0.10"

# RTL lint, with cell and macro models taken on trust
# $(call lint,TOP,FILES,MODELS)
lint = gatesyn lint --top $(1) --rules chip --empty-blackboxes $(foreach model,$(3),--ours $(model)) $(2)

# Place and route, one flow script a stage
# $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)
export LAYOUT_HOOK := tools/layout_hook.tcl
# The extraction engine that flow/extract.tcl selects
export EXTRACTION_HOOK := tools/extraction.tcl
# Router files whose content the layout stages' keys include
LAYOUT_TOOL_FILES := $(LAYOUT_HOOK) $(EXTRACTION_HOOK)

# Simulation
SIMULATE = poppy sim

# Equivalence with the RTL, from the stages of synthesis
# $(call equivalence,LEVEL,NETLIST,CLOCKS)
equivalence = SLOW_LIBS="$(SLOW_LIBS)" tools/equiv.sh $(1) $(BUILD)/$(1) $(2) "$(3)"

# Sign-off and the open tools
SIGNOFF = signoff run -j $(THREADS) -D build=$(BUILD)
KLAYOUT = klayout -zz
