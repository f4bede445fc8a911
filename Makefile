# tormentil-sic build

# Levels and stages
#
# Every level builds in build/<level>/, and build/ may be a plain empty
# folder. Synthesis writes synth.v. Each layout stage runs
# flow/<stage>.tcl with the router, in the order of STAGES. It reads the
# previous stage's build/<level>/<previous>.odb (the floorplan reads
# synth.v) and writes build/<level>/<stage>.odb and
# build/<level>/<stage>.def. A stage script finds its inputs in these
# environment variables:
#
#   LEVEL        rxlink or tormentil
#   NETLIST      build/<level>/synth.v
#   SDC          constraints/<level>.sdc, read with SIGNOFF_MODE unset
#   BUILD_DIR    build/<level>
#   PREVIOUS     the previous stage, empty for the floorplan
#   RXLINK_LEF   at the top, the partition's abstract
#   RXLINK_LIB   at the top, the partition's slow timing view, beside
#                which its fast one stands
#   PDK_ROOT, FLOW_HOME, THREADS
#
# flow/views.tcl writes a level's views from $BUILD_DIR/$INPUT.odb into
# $VIEWS, one corner a call (CORNER is slow, typ or fast): $LEVEL.lef,
# $LEVEL.v, ${LEVEL}_$CORNER.lib and ${LEVEL}_$CORNER.spef. TIMING_VIEWS
# is set for it, so that the SDC leaves out the port drivers.
# flow/gds.py merges a level's final.def with the kit's GDS into
# final.gds in KLayout (-rd level, def, out). flow/check.tcl holds a
# placed level to the floorplan and scan targets, and exits 1 on a miss.
#
# scripts/mode_sdc.tcl writes each mode's constraints as plain SDC for the
# final layout, and scripts/handoff.py collects every level's views in
# build/handoff/ and lists them in its MANIFEST. scripts/views_check.sh
# holds the views to the layouts they came from.
# scripts/integration_tables.py writes the integration notes' tables in
# doc/generated/ from the top's layout and views, and the view check fails
# when the committed tables differ from what it would write.
#
# A stage runs again only when the content of one of its inputs or its
# command changes. The hash of both stands in build/<level>/<stage>.key,
# which is rewritten only when it differs. Neither the checkout's path nor
# the build folder's enters a key.

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD ?= build
LEVELS := rxlink tormentil
STAGES := floorplan pdn place cts route final eco
VIEW_STAGE ?= eco

# Kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
export PDK_ROOT FLOW_HOME THREADS

# Sources, as each level's design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_rxlink := $(call design_files,rxlink)
RTL_tormentil := $(call design_files,tormentil)
BOXES_rxlink :=
BOXES_tormentil := rxlink
CLOCKS_rxlink := clk
CLOCKS_tormentil := clk reg_clk tck

# Lanes, for a trial of the sizing parameter only
LANES ?=
PARAMETERS := $(if $(LANES),LANES=$(LANES))

# Flow files that every stage reads
STAGE_SCRIPTS := $(foreach stage,$(STAGES) views check,flow/$(stage).tcl) flow/gds.py
FLOW_COMMON := $(filter-out $(STAGE_SCRIPTS),$(sort $(shell find flow -type f 2>/dev/null))) $(LAYOUT_TOOL_FILES)

# Partition views at the top
PARTITION_VIEWS_rxlink :=
PARTITION_VIEWS_tormentil := $(BUILD)/rxlink/views/rxlink.lef $(BUILD)/rxlink/views/rxlink_slow.lib $(BUILD)/rxlink/views/rxlink_fast.lib

# Content stamp: the hash of the input files and the command
# Paths in the build folder are written relative to it, and each file is
# hashed by its content alone, so that a checkout at another path, or
# another name for the same build folder, finds the same keys.
stamp = @mkdir -p $(@D); { echo '$(subst $(BUILD)/,BUILD/,$(1) | $(2))'; for file in $(1); do sha256sum < $$file; done; } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

.PHONY: all rtl lint bench synth equiv floorplan pdn place cts route final gds views early signoff ci clean size model-test floorplan-check FORCE
FORCE:

all: gds

# Generated RTL against its generator
rtl:
	@mkdir -p $(BUILD)/rtl
	@echo "rtl: regenerating the twiddle table"
	python3 scripts/xform_twiddle.py $(BUILD)/rtl/xform_twiddle.sv
	@cmp rtl/common/xform_twiddle.sv $(BUILD)/rtl/xform_twiddle.sv || \
	  { echo "rtl: rtl/common/xform_twiddle.sv differs from its generator"; exit 1; }
	@echo "rtl: generated files are current"

# Lint
$(BUILD)/lint/cells.sv:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule' \
	  'module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output Q); endmodule' > $@

lint: $(BUILD)/lint/cells.sv
	@echo "lint: rxlink"
	$(call lint,rxlink,$(RTL_rxlink),$(BUILD)/lint/cells.sv $(SRAM_MODELS))
	@echo "lint: tormentil"
	$(call lint,tormentil,$(RTL_tormentil),$(BUILD)/lint/cells.sv $(SRAM_MODELS))
	@echo "lint: clean"

# Testbench and design descriptions, through sign-off
bench:
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  $(SIGNOFF) signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/bench/$$level || exit 1; \
	done

model-test:
	SIMULATE="$(SIMULATE)" BUILD_DIR=$(BUILD) tests/model/run_model_test.sh

# Synthesis
define synth_rules
SYNTH_$(1) = $$(call synthesize,$(1),$(1),$$(RTL_$(1)),constraints/$(1).sdc,$$(PARAMETERS),$$(BOXES_$(1)),$$(SYNTH_WORDS_$(1)))

$(BUILD)/$(1)/synth.key: $$(RTL_$(1)) constraints/$(1).sdc tools/synth.tcl tools/tools.mk FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$$(SYNTH_$(1)) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	@echo "synthesis: $(1) $(PARAMETERS)"
	$$(SYNTH_$(1))
	@grep -E '^(cells|registers|area) ' $(BUILD)/$(1)/synth.rpt | sed 's/^/synthesis: $(1) /'
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

# Synthesized netlists against the RTL
equiv: synth
	$(call equivalence,rxlink,$(BUILD)/rxlink/synth.v,$(CLOCKS_rxlink))
	$(call equivalence,tormentil,$(BUILD)/tormentil/synth.v,$(CLOCKS_tormentil))

# Routed netlists against the RTL, written from the ECO stage with the views
.PHONY: equiv-routed
equiv-routed: $(foreach level,$(LEVELS),$(BUILD)/$(level)/views/$(level).lef)
	$(call equivalence_routed,rxlink,$(BUILD)/rxlink/views/rxlink.v)
	$(call equivalence_routed,tormentil,$(BUILD)/tormentil/views/tormentil.v)

# Cell counts as sign-off takes them
size: synth
	@for level in $(LEVELS); do \
	  echo "size: $$level"; \
	  $(SIGNOFF) signoff/$$level.toml --only size -v --out $(BUILD)/size/$$level || exit 1; \
	done

# Layout stages
define stage_rules
$(BUILD)/$(1)/$(2).key: flow/$(2).tcl $(FLOW_COMMON) $(if $(3),$(BUILD)/$(1)/$(3).odb,$(BUILD)/$(1)/synth.v) constraints/$(1).sdc $(PARTITION_VIEWS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(1) $(2) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@echo "layout: $(1) $(2)"
	LEVEL=$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=constraints/$(1).sdc BUILD_DIR=$(BUILD)/$(1) PREVIOUS=$(3) \
	  $(if $(PARTITION_VIEWS_$(1)),RXLINK_LEF=$(word 1,$(PARTITION_VIEWS_$(1))) RXLINK_LIB=$(word 2,$(PARTITION_VIEWS_$(1)))) \
	  $$(call layout,flow/$(2).tcl,$(BUILD)/$(1)/$(2).log)
	@test -s $(BUILD)/$(1)/$(2).def || { echo "layout: $(1) $(2) wrote no DEF"; exit 1; }
	$(if $(filter route,$(2)),@python3 scripts/check_route_overflow.py $(1) $(BUILD)/$(1)/$(2).log || { rm -f $$@; exit 1; })
	@echo "layout: $(1) $(2) done"

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb ;
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,floorplan)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,pdn)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,place)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,cts)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),final,route)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),eco,final)))

$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(stage).odb)))

# Views, from the stage that VIEW_STAGE names
define view_rules
$(BUILD)/$(1)/views.key: flow/views.tcl $(FLOW_COMMON) $(BUILD)/$(1)/$(VIEW_STAGE).odb constraints/$(1).sdc $(if $(PARTITION_VIEWS_$(1)),$(BUILD)/rxlink/views.key) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(1) $(VIEW_STAGE) $$(TOOL_VERSIONS))

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.key
	@mkdir -p $$(@D)
	@for corner in slow typ fast; do \
	  echo "views: $(1) $$$$corner from $(VIEW_STAGE)"; \
	  LEVEL=$(1) SDC=constraints/$(1).sdc BUILD_DIR=$(BUILD)/$(1) INPUT=$(VIEW_STAGE) VIEWS=$$(@D) CORNER=$$$$corner TIMING_VIEWS=1 \
	    $$(call layout,flow/views.tcl,$(BUILD)/$(1)/views_$$$$corner.log) || exit 1; \
	done

$(foreach corner,slow typ fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef ;

$(BUILD)/$(1)/final.gds.key: flow/gds.py $(BUILD)/$(1)/eco.def $(if $(PARTITION_VIEWS_$(1)),$(BUILD)/rxlink/final.gds $(PARTITION_VIEWS_$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(1) gds)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.gds.key
	@echo "gds: $(1)"
	$(KLAYOUT) -r flow/gds.py -rd level=$(1) -rd def=$(BUILD)/$(1)/eco.def -rd out=$$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

# Plain SDC of each mode
MODES := func shift capture bist
define sdc_rules
$(BUILD)/$(1)/sdc.key: scripts/mode_sdc.tcl $(BUILD)/$(1)/views.key constraints/$(1).sdc FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(1) sdc $$(TOOL_VERSIONS))

$(BUILD)/$(1)/sdc/$(1)_func.sdc: $(BUILD)/$(1)/sdc.key $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D)
	@for mode in $(MODES); do \
	  echo "sdc: $(1) $$$$mode"; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) INPUT=$(VIEW_STAGE) VIEWS=$(BUILD)/$(1)/views SDC_MODE=$$$$mode SDC_OUT=$$(@D)/$(1)_$$$$mode.sdc \
	    $$(call layout,scripts/mode_sdc.tcl,$$(@D)/$(1)_$$$$mode.log) > /dev/null || { echo "sdc: $(1) $$$$mode failed, see $$(@D)/$(1)_$$$$mode.log"; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call sdc_rules,$(level))))

# Hand-off views of both levels in one folder, with their manifest
HANDOFF := $(BUILD)/handoff
SDC_ALL := $(foreach level,$(LEVELS),$(BUILD)/$(level)/sdc/$(level)_func.sdc)
# The manifest is written again only when the content of a view, a GDS, a
# constraint file or the collecting scripts changes, so that later steps
# (the record of a sign-off run) leave the commit that it names as it was.
views: $(HANDOFF)/MANIFEST
$(BUILD)/handoff.key: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/views.key $(BUILD)/$(level)/sdc.key) $(SDC_ALL) scripts/handoff.py scripts/view_files.py FORCE
	$(call stamp,$(filter-out FORCE,$^),handoff $(LEVELS) $(VIEW_STAGE))

$(HANDOFF)/MANIFEST: $(BUILD)/handoff.key
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --stage $(VIEW_STAGE) $(LEVELS)

# Views against the layouts they came from, and the integration notes'
# tables against the views
.PHONY: views-check integration-tables
# The integration notes' tables describe release 1.3, so they are checked
# with its views (verify-block-gap).
views-check: views
	$(VERIFY_ENV) scripts/views_check.sh lef sdc liberty

integration-tables: release-1-3-folder
	python3 scripts/integration_tables.py --build $(RELEASE_1_3) --handoff $(RELEASE_1_3)/handoff --out doc/generated

# Constraints and taps on each level's placed layout
early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.def)
	@for level in $(LEVELS); do \
	  echo "early: $$level"; \
	  $(SIGNOFF) signoff/$$level.toml --early $(BUILD)/$$level/place.def --out $(BUILD)/early/$$level || exit 1; \
	done

# Judged on the routed layout, since stitching is held to routed wire
floorplan-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco.odb)
	@for level in $(LEVELS); do \
	  echo "floorplan check: $$level"; \
	  LEVEL=$$level SDC=constraints/$$level.sdc BUILD_DIR=$(BUILD)/$$level INPUT=eco $(call layout,flow/check.tcl,$(BUILD)/$$level/check.log) || exit 1; \
	done

# Own checks on the final netlists
include tools/verify.mk
VIEWS_ALL := $(foreach level,$(LEVELS),$(BUILD)/$(level)/views/$(level).lef)
.PHONY: scan-shift xcheck netlist-bist flat-timing verify verify-bad
scan-shift: $(VIEWS_ALL)
	$(call scan_shift,rxlink)
	$(call scan_shift,tormentil)
xcheck: $(VIEWS_ALL)
	$(call xcheck,rxlink)
	$(call xcheck,tormentil)
netlist-bist: $(VIEWS_ALL)
	$(netlist_bist)
flat-timing: $(VIEWS_ALL)
	$(flat_timing)
verify: scan-shift xcheck netlist-bist flat-timing views-check
verify-bad: $(VIEWS_ALL) views
	$(verify_bad)
	$(VERIFY_ENV) tests/cases/views_bad/run.sh
	tests/cases/correlation_bad/run.sh
	tests/cases/route_overflow/run.sh

# Sign-off, partition first, since the top's run reads its verdict, then
# the static IR drop of both levels under memory BIST. The top draws each
# partition at the power of the partition's own BIST run, which
# scripts/bist_power.py carries into signoff/rxlink_bist_power.toml.
# SIGNOFF_FLAGS passes options to every level's run, such as --record to
# write the figures into signoff/ or --release for a release run.
# The ECO'd top (release 1.3) is signed off after the released top, with
# the same own checks on its layout. Every step runs even when one before
# it fails, and the target fails at its end with the list of failed steps.
SIGNOFF_FLAGS ?=
SIGNOFF_FAILED = $(BUILD)/signoff/failed_steps
signoff: gds views $(PARTITION_VIEWS_tormentil) block-gap release-1-3-folder
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) signoff/rxlink.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rxlink || echo "rxlink sign-off" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) signoff/tormentil.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tormentil || echo "tormentil sign-off" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) signoff/rxlink_bist.toml --only power,ir --out $(BUILD)/signoff/rxlink_bist || echo "rxlink IR under BIST" >> $(SIGNOFF_FAILED)
	python3 scripts/bist_power.py $(BUILD)/signoff/rxlink_bist/report.json signoff/rxlink_bist_power.toml || echo "partition BIST power" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) signoff/tormentil_bist.toml --only power,ir --out $(BUILD)/signoff/tormentil_bist || echo "tormentil IR under BIST" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) signoff/tormentil_block_gap.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/tormentil_block_gap || echo "tormentil_block_gap sign-off" >> $(SIGNOFF_FAILED)
	$(SIGNOFF) signoff/tormentil_block_gap_bist.toml --only power,ir --out $(BUILD)/signoff/tormentil_block_gap_bist || echo "tormentil_block_gap IR under BIST" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory verify || echo "make verify" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory correlation || echo "make correlation" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory verify-block-gap || echo "make verify-block-gap" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory correlation-block-gap || echo "make correlation-block-gap" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory survivors || echo "make survivors" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; sed 's/^/signoff:   /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

# Tests and proofs for the surviving mutants of the released RTL, and the
# proof of the block interval ECO's flag
.PHONY: survivors
survivors: block-gap-src
	BUILD_DIR=$(BUILD)/mutants/proofs THREADS=$(THREADS) tests/mutants/run_proofs.sh
	BUILD_DIR=$(BUILD)/mutants/mbist THREADS=$(THREADS) tests/mutants/run_mbist_mutants.sh
	BUILD=$(BUILD) scripts/prove_block_gap.sh good
	BUILD=$(BUILD) scripts/prove_block_gap.sh bad

# Flow timing against the sign-off runs of the same layouts, endpoint by
# endpoint (run after make signoff)
.PHONY: correlation
correlation: $(foreach level,$(LEVELS),$(BUILD)/$(level)/eco.odb)
	@mkdir -p $(BUILD)/correlation
	@for level in $(LEVELS); do \
	  echo "correlation: $$level"; \
	  LEVEL=$$level SDC=constraints/$$level.sdc BUILD_DIR=$(BUILD)/$$level CORRELATION_MODE=func \
	    CORRELATION_OUT=$(BUILD)/correlation/$$level.tsv \
	    $(if $(PARTITION_VIEWS_tormentil),RXLINK_LEF=$(word 1,$(PARTITION_VIEWS_tormentil)) RXLINK_LIB=$(word 2,$(PARTITION_VIEWS_tormentil))) \
	    $(call layout,scripts/correlation.tcl,$(BUILD)/correlation/$$level.log) > /dev/null || exit 1; \
	  python3 scripts/correlation.py $$level $(BUILD)/correlation/$$level.tsv $(BUILD)/signoff/$$level || exit 1; \
	done

# Own checks on release 1.3, the released partition with the ECO'd top
# The checks find a level's files in build/<level>/, so they read a folder
# of links in which tormentil is the ECO's folder. Its hand-off views go to
# a hand-off folder of their own, from which the integration notes' tables
# are taken.
RELEASE_1_3 := $(BUILD)/release_1_3
RELEASE_1_3_ENV = $(VERIFY_ENV) BUILD=$(RELEASE_1_3)
.PHONY: release-1-3-folder verify-block-gap correlation-block-gap
# Its manifest, like the released one, is written again only when the
# content of a view, a GDS, a constraint file or the collecting scripts
# changes, so that the record of a sign-off run leaves the commit that it
# names as it was.
$(BUILD)/release_1_3.key: $(BUILD)/rxlink/final.gds $(BUILD)/rxlink/views.key $(BUILD)/rxlink/sdc.key $(BUILD)/rxlink/sdc/rxlink_func.sdc \
  $(BUILD)/block_gap/final.gds $(BUILD)/block_gap/views.key $(BUILD)/block_gap/sdc.key $(BUILD)/block_gap/sdc/tormentil_func.sdc scripts/handoff.py scripts/view_files.py FORCE
	$(call stamp,$(filter-out FORCE,$^),handoff release 1.3 $(LEVELS) $(VIEW_STAGE))

$(RELEASE_1_3)/handoff/MANIFEST: $(BUILD)/release_1_3.key
	@mkdir -p $(RELEASE_1_3)
	@ln -sfn ../rxlink $(RELEASE_1_3)/rxlink
	@ln -sfn ../block_gap $(RELEASE_1_3)/tormentil
	python3 scripts/handoff.py --build $(RELEASE_1_3) --out $(RELEASE_1_3)/handoff --stage $(VIEW_STAGE) $(LEVELS)

release-1-3-folder: block-gap $(RELEASE_1_3)/handoff/MANIFEST

# Each check runs even when one before it fails.
verify-block-gap: release-1-3-folder
	@failed=""; \
	$(RELEASE_1_3_ENV) scripts/scan_shift.sh tormentil || failed="$$failed scan-shift"; \
	$(RELEASE_1_3_ENV) scripts/xcheck.sh tormentil || failed="$$failed xcheck"; \
	$(RELEASE_1_3_ENV) BENCH_DEFINES=IDCODE_VERSION_2 scripts/netlist_bist.sh tormentil || failed="$$failed netlist-bist"; \
	$(RELEASE_1_3_ENV) FLAT_KEY=block_gap scripts/flat_timing.sh tormentil || failed="$$failed flat-timing"; \
	$(RELEASE_1_3_ENV) HANDOFF=$(RELEASE_1_3)/handoff scripts/views_check.sh || failed="$$failed views-check"; \
	if [ -n "$$failed" ]; then echo "verify-block-gap: failed:$$failed"; exit 1; fi; \
	echo "verify-block-gap: every check passed"

correlation-block-gap: block-gap
	@mkdir -p $(BUILD)/correlation
	@echo "correlation: tormentil with the block interval ECO"
	LEVEL=tormentil SDC=constraints/tormentil.sdc BUILD_DIR=$(BLOCK_GAP) CORRELATION_MODE=func \
	  CORRELATION_OUT=$(BUILD)/correlation/tormentil_block_gap.tsv \
	  RXLINK_LEF=$(word 1,$(PARTITION_VIEWS_tormentil)) RXLINK_LIB=$(word 2,$(PARTITION_VIEWS_tormentil)) \
	  $(call layout,scripts/correlation.tcl,$(BUILD)/correlation/tormentil_block_gap.log) > /dev/null
	python3 scripts/correlation.py tormentil $(BUILD)/correlation/tormentil_block_gap.tsv $(BUILD)/signoff/tormentil_block_gap

# Function checks and routed equivalence of the block interval ECO
.PHONY: bench-block-gap equiv-routed-block-gap
bench-block-gap: block-gap-src
	$(SIGNOFF) signoff/tormentil_block_gap.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/bench/tormentil_block_gap

# The checker reads the inner stages of the mended sources' synthesis
equiv-routed-block-gap: $(BUILD)/block_gap/views/tormentil.lef $(BUILD)/block_gap/synth.v
	$(call equivalence_routed_in,tormentil,$(BLOCK_GAP),$(BLOCK_GAP)/views/tormentil.v,$(BLOCK_GAP_RTL))

# Continuous integration
# The function checks (bench, coverage and mutants of both levels and of
# the ECO's patched sources, and the tests and proofs of the surviving
# mutants) run beside the layout checks: both levels
# through detailed routing and their ECO stage, whose partition layout
# gives the top its views, then the block interval ECO on the top's
# layout through its routing and repair. The synthesized and routed
# netlists are proved against their RTL. The function checks' output is
# shown once both have ended.
.PHONY: ci-function ci-layout
ci:
	@start=$$(date +%s); mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory ci-function > $(BUILD)/ci_function.log 2>&1 & function=$$!; \
	layout_status=0; $(MAKE) --no-print-directory ci-layout || layout_status=$$?; \
	function_status=0; wait $$function || function_status=$$?; \
	sed 's/^/ci function: /' $(BUILD)/ci_function.log; \
	if [ $$layout_status -ne 0 ] || [ $$function_status -ne 0 ]; then \
	  echo "ci: failed (function checks exit $$function_status, layout checks exit $$layout_status)"; exit 1; \
	fi; \
	echo "ci: passed in $$(( $$(date +%s) - start )) s"

ci-function:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory bench-block-gap
	$(MAKE) --no-print-directory survivors

ci-layout:
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory $(BUILD)/rxlink/eco.odb $(BUILD)/tormentil/eco.odb
	@for level in $(LEVELS); do \
	  python3 scripts/check_stage_slack.py $$level place $(BUILD)/$$level/place.log && \
	  python3 scripts/check_stage_slack.py $$level eco $(BUILD)/$$level/eco.log || exit 1; \
	done
	$(MAKE) --no-print-directory equiv-routed
	$(MAKE) --no-print-directory early floorplan-check
	$(MAKE) --no-print-directory block-gap-route $(BLOCK_GAP)/eco.odb
	python3 scripts/check_stage_slack.py block_gap eco $(BLOCK_GAP)/eco.log
	$(MAKE) --no-print-directory equiv-routed-block-gap

clean:
	rm -rf $(BUILD)/*

include eco/eco.mk
