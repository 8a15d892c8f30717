# Metal-only ECO on the base layout

# Change to make
# ECO_NAME takes the description eco/NAME.eco and the patches eco/NAME_*.patch.
# ECO_CHANGES and ECO_PATCHES can name other files instead. No change is named by
# default, and every ECO step stops until one is.
ECO_NAME ?=
ECO_CHANGES ?= $(if $(ECO_NAME),eco/$(ECO_NAME).eco)
ECO_PATCHES ?= $(if $(ECO_NAME),$(sort $(wildcard eco/$(ECO_NAME)_*.patch)))
ECO_DIR ?= $(OUTLINE_DIR)/eco
ECO_VARIANT ?= eco
ECO_SRC = $(ECO_DIR)/src
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard tests/unit/*) scripts/eco_source.py

.PHONY: eco-given eco-source eco-unit

eco-given:
	@test -n "$(ECO_CHANGES)" \
		|| { echo "eco: FAIL, no change description: give ECO_NAME=NAME for eco/NAME.eco, or ECO_CHANGES=FILE"; exit 1; }
	@test -f "$(ECO_CHANGES)" || { echo "eco: FAIL, the change description $(ECO_CHANGES) does not exist"; exit 1; }

# Patched copy of the RTL and the tests
# The base's own files stay as they are, so that the base layout still rebuilds from them.
eco-source: $(ECO_SRC)/design.json

$(ECO_DIR)/source.key: eco-given FORCE
	$(call content_key,$(ECO_SOURCE_INPUTS))

$(ECO_SRC)/design.json: $(ECO_DIR)/source.key
	python3 scripts/eco_source.py --dest $(ECO_SRC) $(ECO_PATCHES)

# ECO layout
# The routed base is copied first, so that the ECO and the frozen check start
# from the same files. ECO_BASE_RESULTS can name another routed base.
ECO_BASE_RESULTS ?= $(RESULTS)
ECO_BASE_FILES = $(addprefix $(ECO_BASE_RESULTS)/6_final.,odb def v gds)
ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_INPUTS = $(ECO_BASE_FILES) $(ECO_CHANGES) flow/eco.tcl flow/eco_checks.tcl flow/route.tcl tools/tools.mk

.PHONY: eco eco-synth eco-equivalence eco-cases eco-signoff eco-checks eco-paths

eco: $(ECO_RESULTS)/6_final.gds

# Base commit
# The ECO stops when a file that the base layout is built from differs from the
# base commit's, so that it always lands on the base that it was made for. An ECO
# on release 1.3 names the commit of release 1.3. There is no default, because
# HEAD would take any checkout as its own base. Only the stage's cases use HEAD.
ECO_BASE_COMMIT ?=
BASE_LAYOUT_FILES = Makefile $(DESIGN_JSON) rtl constraints flow/setup_platform.py flow/config.mk flow/backend.mk flow/outlines.txt \
	flow/floorplan.tcl flow/macros.tcl flow/io.tcl flow/pin_groups.txt flow/pdn.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
	flow/cts.tcl flow/spares.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/downsize.tcl flow/route.tcl \
	flow/final.tcl flow/vt_swap.tcl tools/synth.tcl tools/tools.mk

.PHONY: eco-base-check

eco-base-check:
	@test -n "$(ECO_BASE_COMMIT)" \
		|| { echo "eco: FAIL, no base commit: give ECO_BASE_COMMIT, the commit that the base layout was built from"; exit 1; }
	@git rev-parse --verify --quiet $(ECO_BASE_COMMIT)^{commit} > /dev/null \
		|| { echo "eco: FAIL, commit $(ECO_BASE_COMMIT) of the base is not in this checkout's history"; exit 1; }
	@git diff --quiet $(ECO_BASE_COMMIT) -- $(BASE_LAYOUT_FILES) \
		|| { echo "eco: FAIL, the base layout's files differ from commit $(ECO_BASE_COMMIT):"; \
			git diff --stat $(ECO_BASE_COMMIT) -- $(BASE_LAYOUT_FILES); exit 1; }
	@echo "eco: the base layout's files are those of commit $(ECO_BASE_COMMIT)"

# Both checks come before the base, so that a missing name stops the ECO before
# the base layout is built. The base's GDS is its last file, written after the
# database, DEF and netlist.
$(ECO_DIR)/eco.key: eco-given eco-base-check FORCE | $(ECO_BASE_RESULTS)/6_final.gds
	$(call content_key,$(ECO_INPUTS))

# The final report step of the flow is left out, because its threshold swap
# would resize cells. GDS is merged by the flow's own step for the variant.
# The router runs on 4 threads whatever the build's count, so that the ECO repeats.
$(ECO_RESULTS)/6_final.gds: private THREADS = 4
$(ECO_RESULTS)/6_final.gds: $(ECO_DIR)/eco.key
	@echo "eco: $(ECO_CHANGES) on $(ECO_BASE_RESULTS)"
	rm -rf $(ECO_DIR)/base $(ECO_RESULTS)
	mkdir -p $(ECO_DIR)/base $(ECO_RESULTS) $(FLOW_DIR)/logs/asap7/$(DESIGN)/$(ECO_VARIANT)
	cp $(ECO_BASE_FILES) $(ECO_DIR)/base/
	cp $(addprefix $(ECO_BASE_RESULTS)/,6_final.sdc pin_order.txt scan_chains.txt scan_order.txt) $(ECO_RESULTS)/
	env ECO_BASE=$(ECO_DIR)/base/6_final.odb ECO_CHANGES=$(ECO_CHANGES) ECO_RESULTS=$(ECO_RESULTS) \
		ECO_REPORTS=$(ECO_DIR) $(call run_pnr,flow/eco.tcl,$(ECO_DIR)/eco.log) \
		|| { grep -E "eco:|ERROR|Error" $(ECO_DIR)/eco.log | tail -20; exit 1; }
	@grep "eco:" $(ECO_DIR)/eco.log
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@cat $(ECO_DIR)/eco_report.txt

# Synthesis of the patched RTL
ECO_SYN_DIR ?= $(ECO_DIR)/syn
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

eco-synth: $(ECO_SYN_DIR)/$(DESIGN).v

$(ECO_SYN_DIR)/synth.key $(ECO_SYN_DIR)/$(DESIGN).v eco-equivalence: private RTL_FILES = $(ECO_RTL_FILES)

$(ECO_SYN_DIR)/synth.key: $(ECO_SRC)/design.json FORCE | setup
	$(call content_key,$(SYN_INPUTS),$(SYN_PARAMS) $(SYN_VT) $(SYN_EFFORT))

$(ECO_SYN_DIR)/$(DESIGN).v: $(ECO_SYN_DIR)/synth.key
	@echo "eco-synth: $(DESIGN) $(SYN_PARAMS) from $(ECO_SRC) into $(ECO_SYN_DIR)"
	@$(call run_synth,$(ECO_SYN_DIR),$(SYN_PARAMS))
	@grep -h -i "total\|area" $(ECO_SYN_DIR)/area.rpt | head -3

# Equivalence of the ECO netlist with the patched RTL
eco-equivalence: $(ECO_RESULTS)/6_final.gds $(ECO_SYN_DIR)/$(DESIGN).v
	$(call run_equivalence,$(ECO_RESULTS)/6_final.v,$(ECO_SYN_DIR)/stages,$(ECO_DIR)/equivalence)

# Each ECO check once on its bad input, where it must fail
# The bad inputs come from a case ECO that keeps the function, so that any base
# takes it. It is made in its own folder and flow variant, beside a named change,
# and so is a second case ECO on a noc_clk spare flop.
# The 512-set derivative's registers sit below its top's instance u_gtr, so its
# own cases name the same registers with that prefix.
ECO_CASE_FOLDER = tests/cases/eco$(if $(filter-out coesite_gtr,$(DESIGN)),/$(DESIGN))
ECO_CASE_PREFIX = $(if $(filter-out coesite_gtr,$(DESIGN)),u_gtr.)
ECO_CASE = $(ECO_CASE_FOLDER)/inverter_pair.eco
ECO_CASE_NET = eco_desc12
ECO_CASE_DIR = $(OUTLINE_DIR)/eco_case
ECO_CASE_VARIANT = eco_case
ECO_CASE_RESULTS = $(FLOW_DIR)/results/asap7/$(DESIGN)/$(ECO_CASE_VARIANT)
ECO_CASE_LOGS = $(ECO_CASE_DIR)/cases
ECO_NOC_CASE = $(ECO_CASE_FOLDER)/noc_flop.eco
ECO_NOC_CASE_DIR = $(OUTLINE_DIR)/eco_noc_case
ECO_NOC_CASE_VARIANT = eco_noc_case

eco-cases: private THREADS = 4
eco-cases:
	@echo "eco cases: the case ECO $(ECO_CASE), which the checks must pass"
	@$(MAKE) --no-print-directory eco ECO_NAME= ECO_CHANGES=$(ECO_CASE) ECO_PATCHES= ECO_DIR=$(ECO_CASE_DIR) \
		ECO_VARIANT=$(ECO_CASE_VARIANT) ECO_BASE_COMMIT=HEAD
	@mkdir -p $(ECO_CASE_LOGS)
	@echo "eco cases: the ECO stage with no change description"
	! $(MAKE) --no-print-directory eco ECO_NAME= ECO_CHANGES= > $(ECO_CASE_LOGS)/no_description.log 2>&1
	grep "eco: FAIL, no change description" $(ECO_CASE_LOGS)/no_description.log
	@echo "eco cases: a description with a statement that the ECO does not know"
	! env ECO_BASE=$(ECO_CASE_DIR)/base/6_final.odb ECO_CHANGES=$(ECO_CASE_FOLDER)/unknown_statement.eco \
		ECO_RESULTS=$(ECO_CASE_LOGS)/results ECO_REPORTS=$(ECO_CASE_LOGS) \
		$(call run_pnr,flow/eco.tcl,$(ECO_CASE_LOGS)/unknown_statement.log)
	grep "unknown_statement.eco:3: not understood: swap" $(ECO_CASE_LOGS)/unknown_statement.log
	@echo "eco cases: the case ECO's layout with the wire of its new net $(ECO_CASE_NET) removed"
	! env CASE_DB=$(ECO_CASE_RESULTS)/6_final.odb CASE_NET=$(ECO_CASE_NET) \
		$(call run_pnr,tests/cases/eco/open_net.tcl,$(ECO_CASE_LOGS)/open_net.log)
	grep "open nets: $(ECO_CASE_NET) (2 parts)" $(ECO_CASE_LOGS)/open_net.log
	@echo "eco cases: the case ECO's layout with the last spare that it used moved by a site"
	spare=$$(awk '/^Gates/ { table = 1; next } table && $$1 == "gate" { next } table && NF == 0 { exit } table { print $$3 }' \
		$(ECO_CASE_DIR)/eco_report.txt | tail -1); \
	test -n "$$spare" || { echo "eco cases: no spare in $(ECO_CASE_DIR)/eco_report.txt"; exit 1; }; \
	! env CASE_DB=$(ECO_CASE_RESULTS)/6_final.odb CASE_INST=$$spare \
		$(call run_pnr,tests/cases/eco/moved_cell.tcl,$(ECO_CASE_LOGS)/moved_cell.log) \
	&& grep "the cells differ from the base: {changed $$spare " $(ECO_CASE_LOGS)/moved_cell.log
	@echo "eco cases: the case ECO $(ECO_NOC_CASE) on a noc_clk spare flop, which the stage must pass"
	@$(MAKE) --no-print-directory eco ECO_NAME= ECO_CHANGES=$(ECO_NOC_CASE) ECO_PATCHES= ECO_DIR=$(ECO_NOC_CASE_DIR) \
		ECO_VARIANT=$(ECO_NOC_CASE_VARIANT) ECO_BASE_COMMIT=HEAD
	grep -E "^watch +flop:noc_clk +spare_g[0-9]+_nocflop " $(ECO_NOC_CASE_DIR)/eco_report.txt
	@echo "eco cases: a core_clk flop asked for on a noc_clk register"
	! env ECO_BASE=$(ECO_CASE_DIR)/base/6_final.odb ECO_CHANGES=$(ECO_CASE_FOLDER)/flop_wrong_clock.eco \
		ECO_RESULTS=$(ECO_CASE_LOGS)/results ECO_REPORTS=$(ECO_CASE_LOGS) \
		$(call run_pnr,flow/eco.tcl,$(ECO_CASE_LOGS)/flop_wrong_clock.log)
	grep "flop watch on core_clk joins register $(ECO_CASE_PREFIX)u_noc_side.u_noc_port.noc_req_data.*61.*_DFF_P_ on noc_clk" \
		$(ECO_CASE_LOGS)/flop_wrong_clock.log
	@echo "eco cases: the base check with no base commit"
	! $(MAKE) --no-print-directory eco-base-check ECO_BASE_COMMIT= > $(ECO_CASE_LOGS)/no_base_commit.log 2>&1
	grep "eco: FAIL, no base commit" $(ECO_CASE_LOGS)/no_base_commit.log
	@echo "eco cases: the base check against release 1.2's commit, whose base was built for 900 MHz"
	! $(MAKE) --no-print-directory eco-base-check ECO_BASE_COMMIT=cb3bba3 > $(ECO_CASE_LOGS)/base_check.log 2>&1
	grep "eco: FAIL, the base layout's files differ from commit cb3bba3" $(ECO_CASE_LOGS)/base_check.log
	@echo "eco cases: every check failed on its bad input"

# Whole sign-off of the ECO layout, then the project's checks on it
# The outline's ECO configuration reads the ECO from the outline's eco folder and
# the eco variant, the defaults of ECO_DIR and ECO_VARIANT.
ECO_SIGNOFF_DIR = $(OUTLINE_DIR)/signoff/$(SIGNOFF_NAME)-eco
ECO_CHECKS_DIR = $(OUTLINE_DIR)/checks_eco

eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_SYN_DIR)/$(DESIGN).v
	signoff run signoff/$(SIGNOFF_NAME)_eco.toml --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

eco-checks: $(ECO_RESULTS)/6_final.gds $(ECO_SYN_DIR)/$(DESIGN).v
	@status=0; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(ECO_CHECKS_DIR) XPROP_DESIGN=$(ECO_SRC)/design.json \
		SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt CLOCK_DB=$(ECO_RESULTS)/6_final.odb \
		SLVT_DESIGN=$(ECO_RESULTS)/6_final.def SPARE_DEF=$(ECO_RESULTS)/6_final.def HOLD_FROM=$(ECO_SIGNOFF_DIR) \
		NETLIST_BENCH_NETLISTS="$(ECO_SYN_DIR)/$(DESIGN).v $(ECO_RESULTS)/6_final.v" BENCH_SOURCE=$(ECO_SRC) \
		|| status=1; \
	exit $$status

# Unit testbenches on the patched copy
eco-unit: eco-source
	bash tools/unit_tests.sh --source $(ECO_SRC) --build $(ECO_DIR)/units

# Worst setup path at SS and hold path at FF through each of the ECO's gates
# The layout and parasitics are those that the ECO's sign-off run wrote.
ECO_PATHS_GATES ?= $(shell awk '/^Gates/ { table = 1; next } table && $$1 == "gate" { next } table && NF == 0 { exit } table { print $$3 }' $(ECO_DIR)/eco_report.txt 2>/dev/null)
eco_paths = env ECO_PATHS_DEF=$(ECO_SIGNOFF_DIR)/layout/final.def ECO_PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$(1).spef \
	ECO_PATHS_CORNER=$(1) ECO_PATHS_GATES="$(ECO_PATHS_GATES)" ECO_PATHS_LIBS="$(call power_libs,$(1))" PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_PATHS_REPORT=$(ECO_CHECKS_DIR)/paths/$(1).txt $(PNR_EXE) -no_init -threads 2 -exit scripts/eco_paths.tcl \
	> $(ECO_CHECKS_DIR)/paths/$(1).log 2>&1

eco-paths: eco-given
	@mkdir -p $(ECO_CHECKS_DIR)/paths
	@$(call eco_paths,SS) & $(call eco_paths,FF) & status=0; for job in SS FF; do wait -n || status=1; done; \
	for corner in SS FF; do grep "eco_paths:" $(ECO_CHECKS_DIR)/paths/$$corner.log || { tail -5 $(ECO_CHECKS_DIR)/paths/$$corner.log; status=1; }; done; \
	exit $$status

# Testbench with coverage and mutants on the patched sources
.PHONY: eco-bench

eco-bench: eco-source
	signoff run signoff/$(SIGNOFF_NAME)_eco.toml --only lock,design,bench,coverage,mutants --out $(OUTLINE_DIR)/signoff/eco_bench

# Landing checks of a named ECO's patched sources, beside those of the base
ci: $(if $(ECO_PATCHES),eco-bench eco-unit)
