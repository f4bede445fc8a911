# Netlist checks

# Simulator and router hooks
NETLIST_SIM := tools/netlist_sim.sh
LAYOUT_RUN := tools/layout_run.sh
VERIFY_ENV = BUILD=$(BUILD) THREADS=$(THREADS) NETLIST_SIM=$(NETLIST_SIM) LAYOUT_RUN=$(LAYOUT_RUN)

# Scan shift through every chain of a level's netlist
# $(call scan_shift,LEVEL)
scan_shift = $(VERIFY_ENV) scripts/scan_shift.sh $(1)

# Control outputs known after reset, in four states
# $(call xcheck,LEVEL)
xcheck = $(VERIFY_ENV) scripts/xcheck.sh $(1)

# Memory BIST through the TAP on the top's netlist
netlist_bist = $(VERIFY_ENV) scripts/netlist_bist.sh tormentil

# Flat timing of the top with its partitions
flat_timing = $(VERIFY_ENV) scripts/flat_timing.sh tormentil

# Equivalence of a level's routed netlist with its RTL, scan shift held off
# $(call equivalence_routed,LEVEL,NETLIST)
EQUIV_ENV = SLOW_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS)
equivalence_routed = $(EQUIV_ENV) RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BOXES_$(1))" \
  tools/equiv.sh $(1) $(BUILD)/$(1) $(2) "$(CLOCKS_$(1))" routed

# The same for a netlist built in another folder from other RTL files,
# such as an ECO's
# $(call equivalence_routed_in,LEVEL,FOLDER,NETLIST,RTL_FILES)
equivalence_routed_in = $(EQUIV_ENV) RTL_FILES="$(4)" BLACKBOXES="$(BOXES_$(1))" \
  tools/equiv.sh $(1) $(2) $(3) "$(CLOCKS_$(1))" routed

# Routed equivalence on a netlist with one gate changed
equiv_bad = $(EQUIV_ENV) RTL_FILES="$(RTL_rxlink)" BUILD=$(BUILD) EQUIVALENCE=tools/equiv.sh tests/equiv_routed/run_bad.sh

# Each check on a bad input, which it must reject
verify_bad = $(VERIFY_ENV) tests/scan/run_bad.sh && $(VERIFY_ENV) tests/xcheck/run_bad.sh && \
  $(VERIFY_ENV) tests/netlist_bist/run_bad.sh && $(VERIFY_ENV) tests/flat_timing/run_bad.sh && \
  $(equiv_bad)
