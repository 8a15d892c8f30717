# Project checks beside sign-off

CHECKS_DIR ?= $(OUTLINE_DIR)/checks
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains.txt
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
SLVT_DESIGN ?= $(RESULTS)/3_place.def
HOLD_DB ?= $(RESULTS)/6_final.odb
HOLD_SPEF ?= $(RESULTS)/6_final.spef
SPARE_DEF ?= $(RESULTS)/6_final.def

.PHONY: check-half-select check-inject-mutant checks check-xprop check-scan check-clock-tree check-slvt check-netlist-bench check-input-hold check-simulator-case check-cases hold-report power-report spare-report path-classes

checks: check-xprop check-scan check-clock-tree check-slvt check-netlist-bench check-input-hold check-simulator-case spare-report

# Four-state reset check of the RTL
XPROP_DESIGN ?= $(DESIGN_JSON)

check-xprop:
	bash tools/xprop.sh --design $(XPROP_DESIGN) --out $(CHECKS_DIR)/xprop

# Scan shift through every chain of a stitched netlist
check-scan: $(if $(filter $(RESULTS)/3_place.v,$(SCAN_NETLIST)),$(RESULTS)/3_place.def,$(SCAN_NETLIST))
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan

# Core clock insertion delay and skew after the clock tree
# Every SRAM's clock pin counts: 12 at 256 sets, 24 in the 512-set derivative.
CLOCK_MACROS = $(if $(filter coesite_gtr,$(DESIGN)),12,24)

check-clock-tree: private THREADS = 4
check-clock-tree: $(CLOCK_DB)
	@mkdir -p $(CHECKS_DIR)/clock
	@env CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_LIBS="$(CHECK_LIBS)" CHECK_SDC=constraints/func.sdc CHECK_MACROS=$(CLOCK_MACROS) \
		PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(CHECKS_DIR)/clock/sinks.txt \
		$(call run_pnr,scripts/clock_latency.tcl,$(CHECKS_DIR)/clock/clock_latency.log); \
		status=$$?; grep "clock_latency:" $(CHECKS_DIR)/clock/clock_latency.log \
		|| tail -20 $(CHECKS_DIR)/clock/clock_latency.log; exit $$status

# Setup paths at the slow corner by class, in both modes
# The wires come from a global route of the layout unless PATHS_SPEF names an extraction. The target has
# no prerequisite, so that a database given on the command line is never rebuilt by the flow's rules.
PATHS_DB ?= $(RESULTS)/5_1_grt.odb
PATHS_SPEF ?=
PATHS_SLACK_MAX ?= 200

path-classes: private THREADS = 4
path-classes:
	@mkdir -p $(CHECKS_DIR)/paths
	@status=0; for mode in func shift; do \
		env PATHS_DB=$(PATHS_DB) $(if $(PATHS_SPEF),PATHS_SPEF=$(PATHS_SPEF)) PATHS_MODE=$$mode PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) \
			PATHS_LIBS="$(CHECK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) PATHS_REPORT=$(CHECKS_DIR)/paths/$$mode.txt \
			$(call run_pnr,scripts/path_classes.tcl,$(CHECKS_DIR)/paths/$$mode.log) || status=1; \
		grep "path_classes:" $(CHECKS_DIR)/paths/$$mode.log || tail -20 $(CHECKS_DIR)/paths/$$mode.log; \
	done; exit $$status

# Hold buffers by mode and path class, at the fast corner with the layout's constraints
HOLD_LIBS = $(call corner_libs,FF) \
	$(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

hold-report: private THREADS = 4
hold-report: $(HOLD_DB)
	@mkdir -p $(CHECKS_DIR)/hold
	@env HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_LIBS="$(HOLD_LIBS)" HOLD_SDC=constraints/flow.sdc \
		HOLD_DROP_CLASS=$(HOLD_DROP_CLASS) PLATFORM_DIR=$(PLATFORM_DIR) HOLD_REPORT=$(CHECKS_DIR)/hold/buffers.txt \
		$(call run_pnr,scripts/hold_buffers.tcl,$(CHECKS_DIR)/hold/hold_buffers.log); \
		status=$$?; grep "hold_buffers:" $(CHECKS_DIR)/hold/hold_buffers.log \
		|| tail -20 $(CHECKS_DIR)/hold/hold_buffers.log; exit $$status

# Power by group and threshold voltage at TT and SS, with sign-off's parasitics and workload activity
# Each corner runs in its own session, so that the two never share a library. The target has no
# prerequisite, so that a database given on the command line is never rebuilt by the flow's rules.
POWER_DB ?= $(RESULTS)/6_final.odb
POWER_FROM ?= $(SIGNOFF_DIR)
POWER_SPEF_DIR ?= $(POWER_FROM)/parasitics
POWER_ACTIVITY ?= $(POWER_FROM)/activity/activity.tcl
POWER_MACRO_LIBS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
power_libs = $(call corner_libs,$(1)) $(POWER_MACRO_LIBS)

power-report: private THREADS = 2
power-report:
	@mkdir -p $(CHECKS_DIR)/power
	@rm -f $(CHECKS_DIR)/power/*.txt
	@for corner in TT SS; do \
		env POWER_CORNER=$$corner POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF_DIR)/$$corner.spef \
			POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_LIMITS=signoff/$(SIGNOFF_NAME).limits.toml \
			POWER_LIBS_TT="$(call power_libs,TT)" POWER_LIBS_SS="$(call power_libs,SS)" \
			POWER_REPORT=$(CHECKS_DIR)/power/$$corner.txt \
			$(call run_pnr,scripts/power_report.tcl,$(CHECKS_DIR)/power/$$corner.log) & \
	done; status=0; for job in TT SS; do wait -n || status=1; done; \
	for log in $(CHECKS_DIR)/power/TT.log $(CHECKS_DIR)/power/SS.log; do grep "power_report:" $$log; \
		grep -q "power_report: PASS" $$log || status=1; grep -q "power_report: \(PASS\|FAIL\)" $$log || tail -3 $$log; done; \
	[ $$status = 0 ] && { cat $(CHECKS_DIR)/power/TT.txt; echo; cat $(CHECKS_DIR)/power/SS.txt; } > $(CHECKS_DIR)/power/report.txt \
		&& echo "power_report: tables in $(CHECKS_DIR)/power/report.txt"; exit $$status

# Spare groups, their area, the reach of each clock's spare flops, and how many spares are still free
# The target has no prerequisite, so that a DEF given on the command line is never rebuilt by the flow's rules.
spare-report:
	@mkdir -p $(CHECKS_DIR)/spares
	python3 scripts/spare_report.py $(SPARE_DEF) --platform $(PLATFORM_DIR) --report $(CHECKS_DIR)/spares/spares.txt

# Spare report on its bad inputs
.PHONY: spare-report-cases

spare-report-cases:
	@mkdir -p $(CASE_DIR)
	@echo "cases: spare report with the spare groups near the middle of the die taken out"
	python3 tests/cases/spares/remove_groups.py $(SPARE_DEF) --out $(CASE_DIR)/spares_removed.def
	! python3 scripts/spare_report.py $(CASE_DIR)/spares_removed.def --platform $(PLATFORM_DIR) > $(CASE_DIR)/spares.log
	grep "FAIL, .*core_clk register .* um from the nearest group with a core_clk flop, over 20.0 um" $(CASE_DIR)/spares.log
	@echo "cases: spare report with every noc_clk spare flop taken out"
	python3 tests/cases/spares/remove_noc_flops.py $(SPARE_DEF) --out $(CASE_DIR)/spares_no_noc_flop.def
	! python3 scripts/spare_report.py $(CASE_DIR)/spares_no_noc_flop.def --platform $(PLATFORM_DIR) > $(CASE_DIR)/spares_no_noc_flop.log
	grep "FAIL, .*no spare flop on noc_clk" $(CASE_DIR)/spares_no_noc_flop.log
	@echo "cases: spare report with the noc_clk spare flop of one group left"
	python3 tests/cases/spares/remove_noc_flops.py $(SPARE_DEF) --keep 1 --out $(CASE_DIR)/spares_one_noc_flop.def
	! python3 scripts/spare_report.py $(CASE_DIR)/spares_one_noc_flop.def --platform $(PLATFORM_DIR) > $(CASE_DIR)/spares_one_noc_flop.log
	grep "FAIL, .*noc_clk register .* um from the nearest group with a noc_clk flop, over 20.0 um" $(CASE_DIR)/spares_one_noc_flop.log

# SLVT share of the standard cells
check-slvt: $(SLVT_DESIGN)
	python3 scripts/check_slvt.py $(SLVT_DESIGN)

# NoC reset run on the synthesized and final netlists in the four-state simulator
# It repeats sign-off's gate-level runs of reset_noc in a second simulator.
NETLIST_BENCH_NETLISTS ?= $(SYN_DIR)/$(DESIGN).v $(RESULTS)/6_final.v
BENCH_SOURCE ?= .

check-netlist-bench:
	@for netlist in $(NETLIST_BENCH_NETLISTS); do \
		name=$$(basename $$netlist .v); \
		env BENCH_SOURCE=$(BENCH_SOURCE) bash tools/netlist_bench.sh $$netlist reset_noc $(CHECKS_DIR)/netlist_bench/$$name 1 || exit 1; \
	done

# Input hold at the fast corner, with the BUFx2 driver and with an ideal source
# It reads the layout and fast-corner parasitics that the whole sign-off run wrote. The layout
# is read as DEF, because the layout tool does not read sign-off's database.
HOLD_FROM ?= $(SIGNOFF_DIR)
HOLD_EXTRA_SDC ?=

check-input-hold:
	@mkdir -p $(CHECKS_DIR)/input_hold
	@for mode in func shift; do for driver in bufx2 ideal; do \
		env HOLD_DB=$(HOLD_FROM)/layout/final.def HOLD_SPEF=$(HOLD_FROM)/parasitics/FF.spef HOLD_LIBS="$(HOLD_LIBS)" \
			HOLD_MODE=$$mode HOLD_DRIVER=$$driver HOLD_WORK=$(CHECKS_DIR)/input_hold/$$mode-$$driver \
			HOLD_REPORT=$(CHECKS_DIR)/input_hold/$$mode-$$driver.txt HOLD_EXTRA_SDC=$(HOLD_EXTRA_SDC) \
			PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_EXE) -no_init -threads 2 -exit scripts/input_hold.tcl \
			> $(CHECKS_DIR)/input_hold/$$mode-$$driver.log 2>&1 & \
	done; done; status=0; for job in 1 2 3 4; do wait -n || status=1; done; \
	for log in $(CHECKS_DIR)/input_hold/*.log; do grep "input_hold:" $$log || { tail -5 $$log; status=1; }; done; \
	exit $$status

# Verilator's fault on gates whose inputs are all written from a class, beside module-level drives
# It passes while Verilator gives every variant what the case's variants.txt lists, and fails when
# a variant does not build or run, or gives another result (the fault is gone, or a drive is wrong).
check-simulator-case:
	bash tests/cases/verilator_class_drive/run.sh $(CHECKS_DIR)/simulator_case

# Each check once more on its bad input, where it must fail for the expected reason
CASE_DIR = $(CHECKS_DIR)/cases

check-cases: private THREADS = 4
check-cases: $(if $(filter $(RESULTS)/3_place.v,$(SCAN_NETLIST)),$(RESULTS)/3_place.def,$(SCAN_NETLIST)) $(CLOCK_DB)
	@mkdir -p $(CASE_DIR)
	@echo "cases: four-state check with the tier port's valid left out of reset"
	sed -f tests/cases/xprop/lost_valid_reset.sed rtl/gtr_tier_port.sv > $(CASE_DIR)/gtr_tier_port.sv
	! bash tools/xprop.sh --out $(CASE_DIR)/xprop --replace rtl/gtr_tier_port.sv=$(CASE_DIR)/gtr_tier_port.sv > $(CASE_DIR)/xprop.log
	grep -m 2 "X at .* on near_req_valid" $(CASE_DIR)/xprop.log
	@echo "cases: scan shift with one flop cut out of chain 5"
	python3 tests/cases/scan_shift/skip_flop.py $(SCAN_NETLIST) $(SCAN_CHAINS) --out $(CASE_DIR)/skip_flop.v
	! bash tools/scan_shift.sh $(CASE_DIR)/skip_flop.v $(SCAN_CHAINS) $(CASE_DIR)/scan > $(CASE_DIR)/scan.log
	grep "FAIL chain  5" $(CASE_DIR)/scan.log
	@echo "cases: clock tree with eight buffers before one SRAM clock pin"
	env CASE_DB=$(CLOCK_DB) CASE_OUT=$(CASE_DIR)/late_macro.odb CHECK_LIBS="$(CHECK_LIBS)" \
		$(call run_pnr,tests/cases/clock_latency/late_macro.tcl,$(CASE_DIR)/late_macro.log)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree CLOCK_DB=$(CASE_DIR)/late_macro.odb CHECKS_DIR=$(CASE_DIR) > $(CASE_DIR)/clock.log
	grep "FAIL, core_clk skew" $(CASE_DIR)/clock.log
	@echo "cases: clock check of the tree against another outline's number of SRAM clock pins"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-tree CLOCK_MACROS=$(if $(filter 12,$(CLOCK_MACROS)),24,12) \
		CHECKS_DIR=$(CASE_DIR)/macro_count > $(CASE_DIR)/clock_macros.log
	grep "macro clock pins on core_clk, expected" $(CASE_DIR)/clock_macros.log
	@echo "cases: SLVT share of a placement with too many SLVT cells"
	! python3 scripts/check_slvt.py tests/cases/slvt/too_many_slvt.def > $(CASE_DIR)/slvt.log
	grep "FAIL, SLVT" $(CASE_DIR)/slvt.log
	@echo "cases: NoC reset run on a netlist whose test-mode reset selection follows scan_en"
	sed -f tests/cases/netlist_bench/test_mode_to_scan_en.sed $(SYN_DIR)/$(DESIGN).v > $(CASE_DIR)/test_mode_to_scan_en.v
	! bash tools/netlist_bench.sh $(CASE_DIR)/test_mode_to_scan_en.v reset_noc $(CASE_DIR)/netlist_bench 1 > $(CASE_DIR)/netlist_bench.log
	grep "test_mode_resets: .* is not low in .* reset" $(CASE_DIR)/netlist_bench.log
	@echo "cases: input hold with every input arriving 40 ps early"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-input-hold CHECKS_DIR=$(CASE_DIR) \
		HOLD_EXTRA_SDC=$(abspath tests/cases/input_hold/early_inputs.sdc) > $(CASE_DIR)/input_hold.log
	grep "input_hold: FAIL, func mode, ideal driver" $(CASE_DIR)/input_hold.log
	@echo "cases: hold buffer classes with the scan chain hop class left out"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-report HOLD_DB=$(CLOCK_DB) HOLD_SPEF= \
		HOLD_DROP_CLASS=scan_hop CHECKS_DIR=$(CASE_DIR) > $(CASE_DIR)/hold.log
	grep "FAIL, .* hold buffers fit no class" $(CASE_DIR)/hold.log
	@echo "cases: power report with the parasitics folder missing"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-report POWER_SPEF_DIR=$(CASE_DIR)/no_parasitics \
		CHECKS_DIR=$(CASE_DIR) > $(CASE_DIR)/power.log
	grep "power_report: FAIL, TT: .*TT.spef is missing" $(CASE_DIR)/power.log
	@echo "cases: DRC window record of a sign-off folder without its drc folder"
	@mkdir -p $(CASE_DIR)/no_drc
	! python3 scripts/drc_windows.py $(CASE_DIR)/no_drc > $(CASE_DIR)/drc_windows.log 2>&1
	grep "no drc/ folder" $(CASE_DIR)/drc_windows.log
	@echo "cases: DRC window record of rerouted wires given as a net and three coordinates"
	! python3 scripts/drc_windows.py $(CASE_DIR)/no_drc --shapes tests/cases/drc_windows/short_line.txt \
		> $(CASE_DIR)/drc_shapes.log 2>&1
	grep "short_line.txt:3: expected NET \[LAYER\] X1 Y1 X2 Y2" $(CASE_DIR)/drc_shapes.log
	@echo "cases: simulator case with a variant listed as a fault that Verilator simulates right"
	! bash tests/cases/verilator_class_drive/run.sh $(CASE_DIR)/simulator_case tests/cases/verilator_class_drive/no_fault.txt > $(CASE_DIR)/simulator_case.log
	grep "FAIL, constant_delays is listed as 'fault'" $(CASE_DIR)/simulator_case.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-report-cases
	@echo "cases: path classes of a layout that is missing"
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) path-classes PATHS_DB=$(CASE_DIR)/no_layout.odb \
		CHECKS_DIR=$(CASE_DIR)/no_layout > $(CASE_DIR)/paths_missing.log
	grep "path_classes: FAIL, .*no_layout.odb is missing" $(CASE_DIR)/paths_missing.log
	@echo "cases: path classes with the migration table under another instance name"
	env CASE_DB=$(CLOCK_DB) CASE_OUT=$(CASE_DIR)/renamed_unit.odb \
		$(call run_pnr,tests/cases/path_classes/renamed_unit.tcl,$(CASE_DIR)/renamed_unit.log)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) path-classes PATHS_DB=$(CASE_DIR)/renamed_unit.odb \
		CHECKS_DIR=$(CASE_DIR)/renamed_unit > $(CASE_DIR)/paths_renamed.log
	grep "path_classes: FAIL, func mode, no migration table registers" $(CASE_DIR)/paths_renamed.log
	@echo "cases: path classes with the tier ports' almost-full flags cut from their logic"
	env CASE_DB=$(CLOCK_DB) CASE_OUT=$(CASE_DIR)/cut_almost_full.odb \
		$(call run_pnr,tests/cases/path_classes/cut_almost_full.tcl,$(CASE_DIR)/cut_almost_full.log)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) path-classes PATHS_DB=$(CASE_DIR)/cut_almost_full.odb \
		CHECKS_DIR=$(CASE_DIR)/cut_almost_full > $(CASE_DIR)/paths_cut.log
	grep "path_classes: FAIL, func mode, no timed path in the listed classes: tier ready to almost full" $(CASE_DIR)/paths_cut.log
	env CASE_DB=$(CLOCK_DB) CASE_OUT=$(CASE_DIR)/renamed_override.odb \
		$(call run_pnr,tests/cases/path_classes/renamed_override.tcl,$(CASE_DIR)/renamed_override.log)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) path-classes PATHS_DB=$(CASE_DIR)/renamed_override.odb \
		CHECKS_DIR=$(CASE_DIR)/renamed_override > $(CASE_DIR)/paths_override.log
	grep "path_classes: FAIL, func mode, no override registers of stages 3 to 5" $(CASE_DIR)/paths_override.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) path-classes PATHS_DB=$(CLOCK_DB) PATHS_ALL_RVT=yes \
		CHECKS_DIR=$(CASE_DIR)/all_rvt_value > $(CASE_DIR)/paths_all_rvt.log
	grep "path_classes: FAIL" $(CASE_DIR)/paths_all_rvt.log
	@echo "cases: every check failed on its bad input"

# The 512-set bench with the read capture tied to the low half, where it must fail
check-half-select:
	@echo "cases: 512-set bench with the read capture tied to the low half"
	THREADS=$(THREADS) bash tests/cases/half_select/run.sh $(OUTLINE_DIR)/checks/half_select signoff/coesite_gtr_512.toml

# The core's error injection bench on a copy of the RTL whose inject_active is
# the arm alone, where it must fail in both simulators with its own verdict
INJECT_MUTANT_DIR ?= build/units/inject_mutant
INJECT_MUTANT_SED ?= tests/cases/inject/arm_alone.sed
INJECT_MUTANT_SOURCE = $(INJECT_MUTANT_DIR)/source
INJECT_MUTANT_UNITS = $(INJECT_MUTANT_DIR)/units

check-inject-mutant:
	@echo "cases: core error injection bench with inject_active taken from the arm alone"
	@rm -rf $(INJECT_MUTANT_SOURCE) $(INJECT_MUTANT_UNITS)
	@mkdir -p $(INJECT_MUTANT_SOURCE)/tests
	cp -r rtl $(INJECT_MUTANT_SOURCE)/rtl
	cp -r tests/unit $(INJECT_MUTANT_SOURCE)/tests/unit
	sed -f $(INJECT_MUTANT_SED) rtl/gtr_core.sv > $(INJECT_MUTANT_SOURCE)/rtl/gtr_core.sv
	@if cmp -s rtl/gtr_core.sv $(INJECT_MUTANT_SOURCE)/rtl/gtr_core.sv \
		|| ! grep -q "^ *assign inject_active = ecc_inject_arm;" $(INJECT_MUTANT_SOURCE)/rtl/gtr_core.sv; then \
		echo "inject_mutant: FAIL, $(INJECT_MUTANT_SED) matched nothing in rtl/gtr_core.sv"; exit 1; fi
	! bash tools/unit_tests.sh --source $(abspath $(INJECT_MUTANT_SOURCE)) --build $(abspath $(INJECT_MUTANT_UNITS)) \
		--only tb_core_inject > $(INJECT_MUTANT_DIR)/units.log
	@runs=0; for log in $(INJECT_MUTANT_UNITS)/tb_core_inject/*.log; do \
		case $$log in *_build.log) continue ;; esac; \
		runs=$$((runs + 1)); \
		grep -q "^tb_core_inject: FAIL" $$log \
			|| { echo "inject_mutant: FAIL, the bench did not run to its verdict ($$log)"; tail -5 $$log; exit 1; }; \
		echo "inject_mutant: $$(basename $$log .log) run failed:"; grep -m 3 "^FAIL at" $$log; \
	done; \
	[ $$runs -eq 2 ] || { echo "inject_mutant: FAIL, $$runs simulator runs found, expected 2"; exit 1; }
	@echo "inject_mutant: PASS, the bench fails on the mutant in both simulators"
