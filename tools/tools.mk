# Tool commands

THREADS ?= 4
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version)

# Synthesis
# $(call synthesize,LEVEL,TOP,FILES,SDC,PARAMETERS,BLACKBOXES)
synthesize = gatesyn tools/synth.tcl level $(1) top $(2) files "$(3)" sdc $(4) \
  parameters "$(5)" blackboxes "$(6)" threads $(THREADS) \
  liberty "$(SLOW_LIBS)" lef "$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
  netlist $(BUILD)/$(1)/synth.v stages $(BUILD)/$(1)/stages reference $(BUILD)/$(1)/reference.v \
  2>&1 | tee $(BUILD)/$(1)/synth.log; test $${PIPESTATUS[0]} -eq 0

# RTL lint, with cell and macro models taken on trust
# $(call lint,TOP,FILES,MODELS)
lint = gatesyn lint --top $(1) --rules chip --empty-blackboxes $(foreach model,$(3),--ours $(model)) $(2)

# Place and route, one flow script a stage
# $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)
export LAYOUT_HOOK := tools/layout_hook.tcl

# Simulation
SIMULATE = poppy sim

# Equivalence with the RTL, from the stages of synthesis
# $(call equivalence,LEVEL,NETLIST,CLOCKS)
equivalence = SLOW_LIBS="$(SLOW_LIBS)" tools/equiv.sh $(1) $(BUILD)/$(1) $(2) "$(3)"

# Sign-off and the open tools
SIGNOFF = signoff run -j $(THREADS) -D build=$(BUILD)
KLAYOUT = klayout -zz
