# Block interval ECO on the released top

# The released top's RTL, scripts and database stay as they are. The
# patched sources build in $(BUILD)/block_gap/, and the ECO's layout
# stages start from the released top's ECO database. The patches of
# eco/block_gap/ make release 1.2, and those of eco/status_reset/, applied
# after them, make release 1.3.
BLOCK_GAP := $(BUILD)/block_gap
BLOCK_GAP_PATCHES := $(sort $(wildcard eco/block_gap/*.patch)) $(sort $(wildcard eco/status_reset/*.patch))
BLOCK_GAP_RTL := $(addprefix $(BLOCK_GAP)/src/,$(RTL_tormentil))

.PHONY: block-gap block-gap-route block-gap-check block-gap-src

# Patched sources
$(BLOCK_GAP)/src.key: $(sort $(shell find rtl tb -type f)) $(BLOCK_GAP_PATCHES) eco/eco.mk FORCE
	$(call stamp,$(filter-out FORCE,$^),block_gap src)

$(BLOCK_GAP)/src/patched: $(BLOCK_GAP)/src.key
	@echo "block gap: patching a copy of rtl/ and tb/"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	@for patch in $(BLOCK_GAP_PATCHES); do \
	  echo "block gap: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	@touch $@

$(BLOCK_GAP_RTL): $(BLOCK_GAP)/src/patched ;

block-gap-src: $(BLOCK_GAP)/src/patched

# Synthesis of the patched top, as the top's own
SYNTH_block_gap = $(call synthesize,block_gap,tormentil,$(BLOCK_GAP_RTL),constraints/tormentil.sdc,$(PARAMETERS),$(BOXES_tormentil),$(SYNTH_WORDS_tormentil))

$(BLOCK_GAP)/synth.key: $(BLOCK_GAP_RTL) constraints/tormentil.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_block_gap) $(TOOL_VERSIONS))

$(BLOCK_GAP)/synth.v: $(BLOCK_GAP)/synth.key
	@echo "synthesis: block gap"
	$(SYNTH_block_gap)
	@grep -E '^(cells|registers|area) ' $(BLOCK_GAP)/synth.rpt | sed 's/^/synthesis: block gap /'

# Release 1.2's sources and their synthesis, from which the cone stage
# copies the changed cones
# The status reset mend changes no register's D input, so the cones stay
# those of release 1.2, and the eco stage makes the mend's own edits by
# hand at its end. Synthesis of the mended sources moves gates all over
# the top, and cones copied from it gave a layout that the eco stage could
# no longer route.
CONES := $(BUILD)/block_gap_cones
CONES_PATCHES := $(sort $(wildcard eco/block_gap/*.patch))
CONES_RTL := $(addprefix $(CONES)/src/,$(RTL_tormentil))

$(CONES)/src.key: $(sort $(shell find rtl tb -type f)) $(CONES_PATCHES) eco/eco.mk FORCE
	$(call stamp,$(filter-out FORCE,$^),block_gap cones src)

$(CONES)/src/patched: $(CONES)/src.key
	@echo "block gap: patching a copy of rtl/ and tb/ for release 1.2's cones"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	@for patch in $(CONES_PATCHES); do \
	  echo "block gap: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(@D) < $$patch || exit 1; \
	done
	@touch $@

$(CONES_RTL): $(CONES)/src/patched ;

SYNTH_block_gap_cones = $(call synthesize,block_gap_cones,tormentil,$(CONES_RTL),constraints/tormentil.sdc,$(PARAMETERS),$(BOXES_tormentil),$(SYNTH_WORDS_tormentil))

$(CONES)/synth.key: $(CONES_RTL) constraints/tormentil.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SYNTH_block_gap_cones) $(TOOL_VERSIONS))

$(CONES)/synth.v: $(CONES)/synth.key
	@echo "synthesis: release 1.2's cones"
	$(SYNTH_block_gap_cones)
	@grep -E '^(cells|registers|area) ' $(CONES)/synth.rpt | sed 's/^/synthesis: release 1.2 cones /'

# The netlist that sign-off holds the layout to
# Release 1.2's synthesis with the status reset mend written into it
# (scripts/mend_netlist.py), as the eco stage writes it into the layout.
# Against the synthesis of the mended sources, which restructured a
# transform multiplier, the sign-off's equivalence left 22 of its
# registers undecided. The routed equivalence proves the layout equal to
# the mended sources.
$(BLOCK_GAP)/ecosynth.key: $(CONES)/synth.v scripts/mend_netlist.py FORCE
	$(call stamp,$(filter-out FORCE,$^),block_gap ecosynth)

$(BLOCK_GAP)/ecosynth.v: $(BLOCK_GAP)/ecosynth.key
	python3 scripts/mend_netlist.py $(CONES)/synth.v $@

# Layout stages on the released top's ECO database
# Each stage reads the one before it (the first reads the released
# database) and writes $(BLOCK_GAP)/<stage>.odb and .def. The last one is
# named eco, as at the released top, whose views, GDS and checks read
# eco.odb and eco.def.
BLOCK_GAP_STAGES := cone place scan route repair eco
BLOCK_GAP_COMMON := $(FLOW_COMMON) eco/block_gap_procs.tcl constraints/tormentil.sdc $(PARTITION_VIEWS_tormentil)
BLOCK_GAP_ENV = LEVEL=tormentil NETLIST=$(CONES)/synth.v SDC=constraints/tormentil.sdc BUILD_DIR=$(BLOCK_GAP) \
  RELEASED_DIR=$(BUILD)/tormentil RXLINK_LEF=$(word 1,$(PARTITION_VIEWS_tormentil)) RXLINK_LIB=$(word 2,$(PARTITION_VIEWS_tormentil))
BLOCK_GAP_INPUTS_cone := $(BUILD)/tormentil/eco.odb $(BUILD)/tormentil/synth.v $(CONES)/synth.v scripts/eco_cone.py
BLOCK_GAP_INPUTS_place := $(BLOCK_GAP)/cone.odb
BLOCK_GAP_INPUTS_scan := $(BLOCK_GAP)/place.odb $(BUILD)/tormentil/scan_chains.txt

# The released top's placement stage writes its chain list
$(BUILD)/tormentil/scan_chains.txt: $(BUILD)/tormentil/place.odb ;
BLOCK_GAP_INPUTS_route := $(BLOCK_GAP)/scan.odb
BLOCK_GAP_INPUTS_repair := $(BLOCK_GAP)/route.odb
BLOCK_GAP_INPUTS_eco := $(BLOCK_GAP)/repair.odb $(BUILD)/tormentil/eco.def eco/block_gap_hold_procs.tcl eco/block_gap_hold.tcl eco/status_reset.tcl \
  scripts/eco_restore.py scripts/eco_hold.py scripts/eco_coupling.py scripts/eco_detours.py tools/layout_run.sh

define block_gap_stage
$(BLOCK_GAP)/$(1).key: eco/block_gap_$(1).tcl $(BLOCK_GAP_COMMON) $(BLOCK_GAP_INPUTS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),block_gap $(1) $$(TOOL_VERSIONS))

$(BLOCK_GAP)/$(1).odb: $(BLOCK_GAP)/$(1).key
	@echo "layout: block gap $(1)"
	$(BLOCK_GAP_ENV) $$(call layout,eco/block_gap_$(1).tcl,$(BLOCK_GAP)/$(1).log)
	@test -s $(BLOCK_GAP)/$(1).def || { echo "layout: block gap $(1) wrote no DEF"; exit 1; }
	@echo "layout: block gap $(1) done"

$(BLOCK_GAP)/$(1).def: $(BLOCK_GAP)/$(1).odb ;
endef
$(foreach stage,$(BLOCK_GAP_STAGES),$(eval $(call block_gap_stage,$(stage))))

# Global route overflow of the ECO's routing, held to the top's rule
block-gap-route: $(BLOCK_GAP)/route.odb
	python3 scripts/check_route_overflow.py tormentil $(BLOCK_GAP)/route.log block_gap

# GDS, as the released top's
$(BLOCK_GAP)/final.gds.key: flow/gds.py $(BLOCK_GAP)/eco.def $(BUILD)/rxlink/final.gds $(PARTITION_VIEWS_tormentil) FORCE
	$(call stamp,$(filter-out FORCE,$^),block_gap gds)

$(BLOCK_GAP)/final.gds: $(BLOCK_GAP)/final.gds.key
	@echo "gds: block gap"
	$(KLAYOUT) -r flow/gds.py -rd level=tormentil -rd def=$(BLOCK_GAP)/eco.def -rd out=$@

# Views, one corner a session
# flow/views.tcl reads the partition's timing view from the folder beside
# BUILD_DIR, which is $(BUILD)/rxlink here as at the released top.
$(BLOCK_GAP)/views.key: flow/views.tcl $(FLOW_COMMON) $(BLOCK_GAP)/eco.odb constraints/tormentil.sdc $(PARTITION_VIEWS_tormentil) FORCE
	$(call stamp,$(filter-out FORCE,$^),block_gap views $(TOOL_VERSIONS))

$(BLOCK_GAP)/views/tormentil.lef: $(BLOCK_GAP)/views.key
	@mkdir -p $(@D)
	@for corner in slow typ fast; do \
	  echo "views: block gap $$corner"; \
	  LEVEL=tormentil SDC=constraints/tormentil.sdc BUILD_DIR=$(BLOCK_GAP) INPUT=eco VIEWS=$(@D) CORNER=$$corner TIMING_VIEWS=1 \
	    $(call layout,flow/views.tcl,$(BLOCK_GAP)/views_$$corner.log) || exit 1; \
	done

$(foreach corner,slow typ fast,$(BLOCK_GAP)/views/tormentil_$(corner).lib): $(BLOCK_GAP)/views/tormentil.lef ;

# Plain SDC of each mode
$(BLOCK_GAP)/sdc.key: scripts/mode_sdc.tcl $(BLOCK_GAP)/views.key constraints/tormentil.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^),block_gap sdc $(TOOL_VERSIONS))

$(BLOCK_GAP)/sdc/tormentil_func.sdc: $(BLOCK_GAP)/sdc.key $(BLOCK_GAP)/views/tormentil.lef
	@mkdir -p $(@D)
	@for mode in $(MODES); do \
	  echo "sdc: block gap $$mode"; \
	  LEVEL=tormentil BUILD_DIR=$(BLOCK_GAP) INPUT=eco VIEWS=$(BLOCK_GAP)/views SDC_MODE=$$mode SDC_OUT=$(@D)/tormentil_$$mode.sdc \
	    $(call layout,scripts/mode_sdc.tcl,$(@D)/tormentil_$$mode.log) > /dev/null || { echo "sdc: block gap $$mode failed, see $(@D)/tormentil_$$mode.log"; exit 1; }; \
	done

# Everything that the ECO hands off
# The patched sources are the design that sign-off reads, and their
# synthesis gives the routed equivalence its inner stages.
block-gap: $(BLOCK_GAP)/final.gds $(BLOCK_GAP)/views/tormentil.lef $(BLOCK_GAP)/sdc/tormentil_func.sdc $(BLOCK_GAP)/ecosynth.v \
  $(BLOCK_GAP)/src/patched $(BLOCK_GAP)/synth.v

# The ECO's routing and timing held to the top's overflow rule and stage floors
block-gap-check: $(BLOCK_GAP)/eco.odb
	python3 scripts/check_route_overflow.py tormentil $(BLOCK_GAP)/route.log block_gap
	python3 scripts/check_stage_slack.py block_gap eco $(BLOCK_GAP)/eco.log
