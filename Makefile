# Coesite-GTR build

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(abspath build/platform/asap7)

# Outline
# Synthesis, the technology set-up and the testbench runs serve both outlines.
# Every file that depends on the outline goes into its own build tree.
OUTLINE ?= tall
export OUTLINE
OUTLINE_TABLE := flow/outlines.txt
OUTLINE_ROWS := $(shell awk '$$1 == "$(OUTLINE)"' $(OUTLINE_TABLE))
ifeq ($(OUTLINE_ROWS),)
$(error OUTLINE=$(OUTLINE) is not in $(OUTLINE_TABLE))
endif
OUTLINE_DIR := build/$(OUTLINE)
SIGNOFF_NAME := $(shell awk '$$1 == "$(OUTLINE)" && $$2 == "signoff" { print $$3 }' $(OUTLINE_TABLE))

# Top module and macros of the outline
# The 256-set outlines build coesite_gtr with one tag macro a bank; the
# 512-set derivative builds coesite_gtr_512 from its own design description.
DESIGN := $(or $(shell awk '$$1 == "$(OUTLINE)" && $$2 == "design" { print $$3 }' $(OUTLINE_TABLE)),coesite_gtr)
SRAMS := $(or $(shell awk '$$1 == "$(OUTLINE)" && $$2 == "srams" { $$1 = $$2 = ""; print }' $(OUTLINE_TABLE)),fakeram_256x64 fakeram7_256x34)
ifeq ($(DESIGN),coesite_gtr)
DESIGN_JSON := design.json
SYN_DIR ?= build/syn
else
DESIGN_JSON := designs/$(DESIGN).json
SYN_DIR ?= build/syn_$(DESIGN:coesite_gtr_%=%)
endif
export SRAMS
export GTR_TOP := $(DESIGN)
export DESIGN_JSON
SIGNOFF_DIR ?= $(OUTLINE_DIR)/signoff/$(SIGNOFF_NAME)
FLOW_DIR ?= $(OUTLINE_DIR)/flow
RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/base
KEYS ?= $(FLOW_DIR)/keys
SHELL := /bin/bash

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

include tools/tools.mk

.PHONY: global-route picture ci flow-checks check-constraints check-layout all setup synth floorplan place equivalence equivalence-netlist equivalence-inject early check-floorplan check-floorplan-cases bench unit model signoff test-withdrawn FORCE
all: place

# Rewrite a key file only when the content of its inputs or settings changes.
# A step that depends on the key then runs again only after a real change.
define content_key
	@mkdir -p $(@D)
	@{ echo '$(2)'; for file in $(1); do echo "$$file"; cat "$$file"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $(notdir $@) changed"; fi
endef

# Technology set-up
setup: $(PLATFORM_DIR)/config.mk

$(PLATFORM_DIR)/config.mk: flow/setup_platform.py
	python3 flow/setup_platform.py --dest $(PLATFORM_DIR)

# Withdrawn SRAM test
TEST_PLATFORM_DIR ?= $(PLATFORM_DIR)

test-withdrawn: setup
	bash tools/check_withdrawn.sh $(TEST_PLATFORM_DIR) tests/cases/withdrawn_macro build/test/withdrawn

# Synthesis
SYN_SDC := constraints/func.sdc
SYN_PARAMS = $(if $(PARK_DEPTH),PARK_DEPTH=$(PARK_DEPTH))
SYN_INPUTS = $(RTL_FILES) $(SYN_SDC) constraints/gtr_common.sdc tools/synth.tcl tools/tools.mk $(PLATFORM_DIR)/config.mk

synth: $(SYN_DIR)/$(DESIGN).v

$(SYN_DIR)/synth.key: FORCE | setup
	$(call content_key,$(SYN_INPUTS),$(SYN_PARAMS) $(SYN_VT) $(SYN_EFFORT))

$(SYN_DIR)/$(DESIGN).v: $(SYN_DIR)/synth.key
	@echo "synth: $(DESIGN) $(SYN_PARAMS) into $(SYN_DIR)"
	@$(call run_synth,$(SYN_DIR),$(SYN_PARAMS))
	@grep -h -i "total\|area" $(SYN_DIR)/area.rpt | head -3

# Layout through OpenROAD-flow-scripts
# Cells of fractional drive stay out, as in the platform, except the HB delay
# cells, which hold repair may use. RVT is left to the threshold swap after
# routing, so that every earlier step sizes and repairs with release 1.0's cells.
FLOW_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	AOI31xp67* OAI31xp67* INVxp67* NAND2xp67* NOR2xp67* \
	SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
FLOW_SDC_FILES = constraints/flow.sdc constraints/func.sdc constraints/gtr_common.sdc
FLOORPLAN_INPUTS = $(SYN_DIR)/$(DESIGN).v $(FLOW_SDC_FILES) flow/config.mk flow/backend.mk tools/tools.mk $(PLATFORM_DIR)/config.mk \
	flow/floorplan.tcl flow/macros.tcl flow/io.tcl flow/pin_groups.txt flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(KEYS)/floorplan.key flow/scan_stitch.tcl

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def
	@$(MAKE) --no-print-directory flow-checks

$(KEYS)/floorplan.key: FORCE | $(SYN_DIR)/$(DESIGN).v
	$(call content_key,$(FLOORPLAN_INPUTS),$(FLOW_DONT_USE) $(OUTLINE_ROWS))

$(KEYS)/place.key: FORCE | $(RESULTS)/2_floorplan.odb
	$(call content_key,$(PLACE_INPUTS))

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	@echo "floorplan: from $(SYN_DIR)/$(DESIGN).v"
	$(ORFS) do-yosys do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(KEYS)/place.key
	@echo "place: global and detailed placement"
	$(ORFS) do-place

# Clock tree, routing and the final views, outside CI
$(KEYS)/cts.key: FORCE | $(RESULTS)/3_place.odb
	$(call content_key,$(KEYS)/place.key flow/backend.mk flow/spares.tcl flow/cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/downsize.tcl)

$(KEYS)/route.key: FORCE | $(RESULTS)/4_cts.odb
	$(call content_key,$(KEYS)/cts.key flow/route.tcl)

$(KEYS)/finish.key: FORCE | $(RESULTS)/5_route.odb
	$(call content_key,$(KEYS)/route.key flow/final.tcl flow/vt_swap.tcl)

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	@echo "cts: clock tree and repair"
	$(ORFS) do-cts

# Global route alone, to judge a layout before detailed routing
global-route: $(RESULTS)/4_cts.odb
	@echo "global-route: global routing only"
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(KEYS)/route.key
	@echo "route: global and detailed routing"
	$(ORFS) do-route

$(RESULTS)/6_final.gds: $(KEYS)/finish.key
	@echo "finish: final report, DEF and GDS"
	$(ORFS) do-finish do-gds

# Write the placed design as DEF and Verilog for the checks outside the layout tool
$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb flow/export.tcl
	env RESULTS_DIR=$(RESULTS) STAGE=3_place $(call run_pnr,flow/export.tcl,$(RESULTS)/3_place_export.log)

# Checks on the placed design
# Cell libraries of one corner in every flavor; the pattern leaves out the kit's later
# SIMPLE_RVT_FF release, which the flow does not read.
corner_libs = $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*))
CHECK_LIBS = $(call corner_libs,SS) $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
CHECK_DB ?= $(RESULTS)/3_place.odb
CHECK_DIR ?= $(FLOW_DIR)/checks
CHECK_SDCS ?= constraints/func.sdc constraints/shift.sdc constraints/flow.sdc

flow-checks: check-constraints check-layout

include checks.mk
include flow/eco.mk
include flow/views.mk

check-constraints:
	@mkdir -p $(CHECK_DIR)
	@for sdc in $(CHECK_SDCS); do \
		name=$$(basename $$sdc .sdc); \
		env CHECK_LIBS="$(CHECK_LIBS)" CHECK_DB=$(CHECK_DB) CHECK_SDC=$$sdc CHECK_REPORT=$(CHECK_DIR)/setup_$$name.rpt \
			$(call run_pnr,flow/check_constraints.tcl,$(CHECK_DIR)/constraints_$$name.log) \
			|| { grep -E "Error|rror:|constraints:" $(CHECK_DIR)/constraints_$$name.log | tail -20; exit 1; }; \
		tail -1 $(CHECK_DIR)/constraints_$$name.log; \
	done

check-layout:
	@mkdir -p $(CHECK_DIR)
	@env CHECK_DB=$(CHECK_DB) $(call run_pnr,flow/check_layout.tcl,$(CHECK_DIR)/layout.log) \
		|| { grep -E "Error|ERROR|layout:" $(CHECK_DIR)/layout.log | tail -20; exit 1; }
	@grep "layout:" $(CHECK_DIR)/layout.log

# Equivalence of the placed, scan-stitched netlist with the RTL
equivalence: $(RESULTS)/3_place.def
	$(call run_equivalence,$(RESULTS)/3_place.v,$(SYN_DIR)/stages,$(OUTLINE_DIR)/equivalence)

# Equivalence of the synthesized netlist with an earlier release's
# REFERENCE_NETLIST is that release's synthesis, rebuilt from its commit.
equivalence-netlist: $(SYN_DIR)/$(DESIGN).v
	@test -n "$(REFERENCE_NETLIST)" || { echo "equivalence-netlist: name the earlier netlist as REFERENCE_NETLIST"; exit 1; }
	env EQ_TOP=$(DESIGN) EQ_CLOCKS="core_clk noc_clk" EQ_LIBS="$(EQ_LIBS)" EQ_WALL=3600 THREADS=$(THREADS) \
		bash tools/eqcheck_netlists.sh $(REFERENCE_NETLIST) $(SYN_DIR)/$(DESIGN).v $(SYN_DIR)/equivalence_netlist

# Equivalence of the core with an earlier release's, ECC_INJECT's arm held clear
# The arm is a register of the configuration block, which the proof can't hold
# at the top, so the core is synthesized alone, where the arm is an input. The
# same proof with the arm free must fail, because the injection terms changed.
# INJECT_REF defaults to the release 1.6 commit.
INJECT_REF ?= 86fbf8a
INJECT_SETS ?= $(if $(filter coesite_gtr_512,$(DESIGN)),512,256)
INJECT_DIR ?= $(SYN_DIR)/equivalence_inject
INJECT_FILES = $(filter-out rtl/coesite_gtr%.sv,$(RTL_FILES))

equivalence-inject: | setup
	env CORE_REF=$(INJECT_REF) CORE_FILES="$(INJECT_FILES)" CORE_PARAMS="SETS=$(INJECT_SETS) $(SYN_PARAMS)" \
		SYNTH_EXE=$(SYNTH_EXE) SYN_LIBS="$(SYN_CELL_LIBS) $(SYN_GATE_LIB) $(SYN_MACRO_LIBS)" SYN_LEFS="$(SYN_LEFS)" \
		SYN_DONT_USE="$(SYN_DONT_USE)" SYN_EFFORT=$(SYN_EFFORT) EQUIV_EXE=$(EQUIV_EXE) EQ_LIBS="$(EQ_LIBS)" EQ_WALL=3600 \
		THREADS=$(THREADS) bash tools/eqcheck_core.sh $(INJECT_DIR)

# Early sign-off of the constraints and taps on the placed design
early: $(RESULTS)/3_place.def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(RESULTS)/3_place.def --out $(OUTLINE_DIR)/signoff/early

# Floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk --outline $(OUTLINE)

# Each floorplan and scan fault once, which the floorplan check must catch
check-floorplan-cases: $(RESULTS)/3_place.def
	python3 tests/cases/floorplan_faults/faults.py $(RESULTS)/3_place.def flow/config.mk --outline $(OUTLINE) --out $(CHECKS_DIR)/floorplan_faults

# Testbench on the RTL
bench:
	signoff run signoff/$(SIGNOFF_NAME).toml --only lock,design,bench,coverage,mutants --out $(OUTLINE_DIR)/signoff/bench

# Unit testbenches of the leaf units and the core's error injection
unit:
	bash tools/unit_tests.sh

# Checks of every landing
# The wide outline is taken through placement and its early sign-off after the
# tall one, and the 512-set derivative after both, with its own testbench run.
ci: test-withdrawn bench unit check-inject-mutant place equivalence early check-xprop check-scan check-slvt check-floorplan check-floorplan-cases
	$(MAKE) --no-print-directory ci-outline OUTLINE=wide
	$(MAKE) --no-print-directory bench check-half-select check-xprop ci-outline OUTLINE=sets512

.PHONY: ci-outline

ci-outline: place equivalence early check-scan check-slvt check-floorplan check-floorplan-cases

# Whole sign-off from a clean build: the base layout and the project's checks,
# then a named ECO on that base with its own sign-off run and checks
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from each sign-off run.
SIGNOFF_FLAGS ?=

signoff: $(RESULTS)/6_final.gds
	signoff run signoff/$(SIGNOFF_NAME).toml --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory checks check-floorplan SCAN_NETLIST=$(RESULTS)/6_final.v CLOCK_DB=$(RESULTS)/6_final.odb \
		SLVT_DESIGN=$(RESULTS)/6_final.def || status=1; \
	$(if $(ECO_CHANGES),$(MAKE) --no-print-directory eco-signoff || status=1;) \
	exit $$status

# Protocol models
model:
	bash model/run.sh

# Pictures of the routed layout
# layout.png (floorplan and top straps, for the README) and layout-routed.png are drawn in the GUI
# offscreen, where the display settings of flow/picture.tcl take effect. -exit closes the GUI after a
# script error too, which would otherwise leave it waiting. The 32-colour copies are stripped of their
# time stamps, so the same layout gives the same files.
PICTURE_DIR ?= $(OUTLINE_DIR)/picture
PICTURES := layout layout-routed
PICTURE_DEF ?= $(RESULTS)/6_final.def

picture: $(PICTURE_DEF) flow/picture.tcl
	@mkdir -p $(PICTURE_DIR)/full
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PICTURE_DEF) \
		PICTURE_DIR=$(abspath $(PICTURE_DIR))/full \
		openroad -no_init -no_splash -no_settings -exit -gui flow/picture.tcl > $(PICTURE_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PICTURE_DIR)/picture.log; exit 1; }
	@grep "picture:" $(PICTURE_DIR)/picture.log
	for name in $(PICTURES); do \
		convert $(PICTURE_DIR)/full/$$name.png -strip -colors 32 PNG8:$(PICTURE_DIR)/$$name.png || exit 1; \
	done
	@ls -l $(foreach name,$(PICTURES),$(PICTURE_DIR)/$(name).png)
