# Hand-off views

VIEWS_DIR ?= $(OUTLINE_DIR)/views
# The views come from a named ECO's layout, else from the routed base
VIEWS_FROM ?= $(if $(ECO_CHANGES),$(ECO_RESULTS),$(RESULTS))
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_ROUTED = $(VIEWS_WORK)/routed
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_CLOCKS = core_clk noc_clk
VIEWS_SRAM_LIBS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Libraries of each corner, the same cells as the slow corner's
VIEWS_LIBS_slow = $(CHECK_LIBS)
VIEWS_LIBS_typical = $(subst _SS_nldm_,_TT_nldm_,$(CHECK_LIBS))
VIEWS_LIBS_fast = $(subst _SS_nldm_,_FF_nldm_,$(CHECK_LIBS))

VIEWS_FILES = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) $(VIEWS_DIR)/pin_order.txt \
	$(VIEWS_SCAN)
VIEWS_SCAN = $(VIEWS_DIR)/$(DESIGN)_scan.def $(VIEWS_DIR)/$(DESIGN)_scan.txt

.PHONY: views views-check views-cases views-pins views-pins-case views-pin-table

views: $(VIEWS_FILES)
	@$(MAKE) --no-print-directory views-check

$(VIEWS_DIR)/%: private THREADS = 4

# Copy the routed block once, so that every view comes from the same run
# The final stage writes the database, then the netlist, then the GDS: a GDS
# older than the database means that the stage has not finished.
$(VIEWS_ROUTED)/6_final.odb: $(VIEWS_FROM)/6_final.gds
	@mkdir -p $(@D)
	@for file in 6_final.v 6_final.gds; do \
		if [ $(VIEWS_FROM)/6_final.odb -nt $(VIEWS_FROM)/$$file ]; then \
			echo "views: $(VIEWS_FROM)/$$file is older than 6_final.odb, so the final stage is still running"; exit 1; \
		fi; \
	done
	@for file in 6_final.v 6_final.gds pin_order.txt 6_final.odb; do \
		cp $(VIEWS_FROM)/$$file $(@D)/$$file.new && cmp -s $(VIEWS_FROM)/$$file $(@D)/$$file.new \
			|| { echo "views: $(VIEWS_FROM)/$$file changed while it was copied"; exit 1; }; \
	done
	@for file in 6_final.v 6_final.gds pin_order.txt 6_final.odb; do mv $(@D)/$$file.new $(@D)/$$file; done
	@echo "views: copied the routed block of $$(date -r $(VIEWS_FROM)/6_final.odb '+%F %T') from $(VIEWS_FROM)"

# Copy the constraints without the input driver, for the timing models
$(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -e '/^ *set_driving_cell/d' -e 's|^source constraints/|source $(VIEWS_WORK)/constraints/|' $< > $@

VIEWS_MODEL_SDC = $(addprefix $(VIEWS_WORK)/constraints/,func.sdc gtr_common.sdc)

# Copy the layout, the netlist and the pin order
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_ROUTED)/6_final.odb
	cp $(VIEWS_ROUTED)/6_final.gds $@

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_ROUTED)/6_final.odb
	cp $(VIEWS_ROUTED)/6_final.v $@

$(VIEWS_DIR)/pin_order.txt: $(VIEWS_ROUTED)/6_final.odb
	cp $(VIEWS_ROUTED)/pin_order.txt $@

# Write the abstract
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_ROUTED)/6_final.odb flow/views_abstract.tcl
	@echo "views: abstract"
	@env VIEWS_DB=$(VIEWS_ROUTED)/6_final.odb VIEWS_CLOCKS="$(VIEWS_CLOCKS)" VIEWS_LEF=$@ \
		$(call run_pnr,flow/views_abstract.tcl,$(VIEWS_WORK)/abstract.log) \
		|| { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# Write each corner's parasitics and timing model, one session a corner
# With several corners loaded, every model would take the slow corner's
# clock-to-output.
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_ROUTED)/6_final.odb $(VIEWS_MODEL_SDC) flow/views.tcl
	@echo "views: $* corner"
	@test -n "$(filter-out $(VIEWS_SRAM_LIBS),$(VIEWS_LIBS_$*))" || { echo "views: no cell libraries for the $* corner"; exit 1; }
	@env VIEWS_DB=$(VIEWS_ROUTED)/6_final.odb VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SDC=$(VIEWS_WORK)/constraints/func.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN) VIEWS_LIBRARY=$(DESIGN)_$* \
		VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef VIEWS_LIB=$(VIEWS_DIR)/$(DESIGN)_$*.lib \
		$(call run_pnr,flow/views.tcl,$(VIEWS_WORK)/corner_$*.log) \
		|| { tail -20 $(VIEWS_WORK)/corner_$*.log; exit 1; }
	@sed -n "s/^worst slack/views: $* corner, worst slack/p" $(VIEWS_WORK)/corner_$*.log

# Write each mode's constraints as they apply to the routed block
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN)_slow.spef constraints/%.sdc constraints/gtr_common.sdc flow/views_sdc.tcl
	@echo "views: $* constraints"
	@env VIEWS_DB=$(VIEWS_ROUTED)/6_final.odb VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_SPEF=$< \
		VIEWS_MODE_SDC=constraints/$*.sdc VIEWS_OUT_SDC=$@ \
		$(call run_pnr,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log) \
		|| { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# Trace the scan chains in the routed block
$(VIEWS_DIR)/%_scan.def $(VIEWS_DIR)/%_scan.txt: $(VIEWS_ROUTED)/6_final.odb constraints/shift.sdc flow/views_scan.tcl
	@echo "views: scan chains"
	@env VIEWS_DB=$(VIEWS_ROUTED)/6_final.odb VIEWS_SHIFT_SDC=constraints/shift.sdc \
		VIEWS_SCAN_DEF=$(VIEWS_DIR)/$*_scan.def VIEWS_SCAN_TABLE=$(VIEWS_DIR)/$*_scan.txt \
		$(call run_pnr,flow/views_scan.tcl,$(VIEWS_WORK)/scan.log) \
		|| { tail -20 $(VIEWS_WORK)/scan.log; exit 1; }
	@grep "^views" $(VIEWS_WORK)/scan.log

# Check the views in the static timer
# $(1) names the check's own settings, $(2) its script and $(3) its log.
VIEWS_STA = sta -no_init -no_splash -threads 4 -exit
views_sta = env DESIGN_NAME=$(DESIGN) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_CLOCKS="$(VIEWS_CLOCKS)" \
	VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_CORNERS="$(VIEWS_CORNERS)" $(1) $(VIEWS_STA) $(2) > $(3) 2>&1
VIEWS_NETLIST = VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_PORTS=$(VIEWS_WORK)/ports.txt
VIEWS_ABSTRACT = VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEWS_PIN_ORDER=$(VIEWS_DIR)/pin_order.txt \
	VIEWS_SIGNAL_LAYERS="M2 M3 M4 M5 M6 M7" VIEWS_SUPPLY_LAYER=M9
VIEWS_SLOW_SPEF = VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef
VIEWS_SHOW = status=$$?; grep "^views:" $(1) || tail -20 $(1); exit $$status

views-check: $(VIEWS_FILES)
	@echo "views: netlist, abstract, pin order, parasitics and functional constraints"
	@$(call views_sta,$(VIEWS_NETLIST) $(VIEWS_ABSTRACT) $(VIEWS_SLOW_SPEF) VIEWS_CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc \
		VIEWS_CHECK_ENDPOINTS=1,flow/views_check_block.tcl,$(VIEWS_WORK)/check_func.log); \
		$(call VIEWS_SHOW,$(VIEWS_WORK)/check_func.log)
	@echo "views: shift constraints"
	@$(call views_sta,VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_SLOW_SPEF) VIEWS_CHECK_SDC=$(VIEWS_DIR)/$(DESIGN)_shift.sdc,\
		flow/views_check_block.tcl,$(VIEWS_WORK)/check_shift.log); \
		$(call VIEWS_SHOW,$(VIEWS_WORK)/check_shift.log)
	@echo "views: timing models"
	@$(call views_sta,VIEWS_PORTS=$(VIEWS_WORK)/ports.txt,flow/views_check_liberty.tcl,$(VIEWS_WORK)/check_liberty.log); \
		$(call VIEWS_SHOW,$(VIEWS_WORK)/check_liberty.log)
	@echo "views: scan chains against the netlist"
	@python3 flow/views_check_scan.py $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_SCAN) > $(VIEWS_WORK)/check_scan.log 2>&1; \
		$(call VIEWS_SHOW,$(VIEWS_WORK)/check_scan.log)
	@$(MAKE) --no-print-directory views-pins

# Check the abstract's size and pins against the outline's pin plan, and
# compare them with the outline's reference table where one exists
# These targets build nothing, so that they also run on another release's
# views (VIEWS_DIR=...), and fail when the abstract is missing. The tall
# outline is held to release 1.2's table. The wide outline's table is written
# at release 1.4 and the 512-set derivative's at release 1.6 by make
# views-pin-table, and each is compared from then on.
VIEWS_PIN_TABLE_tall = tests/cases/pins/release_1_2_pins.txt
VIEWS_PIN_TABLE_wide = tests/cases/pins/release_1_4_wide_pins.txt
VIEWS_PIN_TABLE_sets512 = tests/cases/pins/release_1_6_sets512_pins.txt
VIEWS_PIN_TABLE ?= $(VIEWS_PIN_TABLE_$(OUTLINE))
VIEWS_PIN_TABLE_NEEDED = $(filter tall,$(OUTLINE))
VIEWS_PIN_PLAN = python3 scripts/pin_table.py plan --outline $(OUTLINE)

views-pins:
	@echo "views: size and pins of the abstract against the $(OUTLINE) outline's pin plan"
	@$(VIEWS_PIN_PLAN) $(VIEWS_DIR)/$(DESIGN).lef
	@if [ -n "$(VIEWS_PIN_TABLE_NEEDED)" ] || [ -e $(VIEWS_PIN_TABLE) ]; then \
		echo "views: size and pins of the abstract against $(VIEWS_PIN_TABLE)"; \
		python3 scripts/pin_table.py check $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_PIN_TABLE); \
	else \
		echo "views: the $(OUTLINE) outline has no reference pin table ($(VIEWS_PIN_TABLE)) before its release"; \
	fi

# Write the abstract's pin table, the reference for the outline's later releases
# Run it once at the release, on the released views, and commit the table.
# It never overwrites a table, and writes none for an abstract that misses
# the pin plan. VIEWS_PIN_COMMIT names the commit that the views were built
# from, and VIEWS_PIN_TABLE_OUT can point the table elsewhere.
VIEWS_PIN_RELEASE_tall = 1.2
VIEWS_PIN_RELEASE_wide = 1.4
VIEWS_PIN_RELEASE_sets512 = 1.6
VIEWS_PIN_RELEASE ?= $(VIEWS_PIN_RELEASE_$(OUTLINE))
VIEWS_PIN_TABLE_OUT ?= $(VIEWS_PIN_TABLE)

views-pin-table:
	@test -n "$(VIEWS_PIN_COMMIT)" \
		|| { echo "views: FAIL, no commit: give VIEWS_PIN_COMMIT, the commit that the views were built from"; exit 1; }
	@git rev-parse --verify --quiet $(VIEWS_PIN_COMMIT)^{commit} > /dev/null \
		|| { echo "views: FAIL, commit $(VIEWS_PIN_COMMIT) is not in this checkout's history"; exit 1; }
	@test ! -e $(VIEWS_PIN_TABLE_OUT) \
		|| { echo "views: FAIL, $(VIEWS_PIN_TABLE_OUT) exists, and a reference table is written once"; exit 1; }
	@$(VIEWS_PIN_PLAN) $(VIEWS_DIR)/$(DESIGN).lef
	@commit=$$(git rev-parse --short $(VIEWS_PIN_COMMIT)) && \
		python3 scripts/pin_table.py write $(VIEWS_DIR)/$(DESIGN).lef --release $(VIEWS_PIN_RELEASE) \
		--commit $$commit --out $(VIEWS_PIN_TABLE_OUT) --made-by "make views-pin-table OUTLINE=$(OUTLINE) VIEWS_PIN_COMMIT=$$commit"

# Each check once more on a broken copy of the views, where it must fail
VIEWS_CASES = $(VIEWS_WORK)/cases
VIEWS_RESET_LAYER = $(shell python3 scripts/pin_table.py where core_rst_n --outline $(OUTLINE) | awk '{ print $$2 }')

views-cases: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_CASES)
	@echo "views cases: abstract without scan_en, with core_rst_n on M3 in place of $(VIEWS_RESET_LAYER) and with VDD on M8"
	test -n "$(VIEWS_RESET_LAYER)"
	sed -e '/^  PIN scan_en$$/,/^  END scan_en$$/d' \
		-e '/^  PIN core_rst_n$$/,/^  END core_rst_n$$/s/LAYER $(VIEWS_RESET_LAYER) ;/LAYER M3 ;/' \
		-e '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER M9 ;/LAYER M8 ;/' $(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_CASES)/broken.lef
	! $(call views_sta,$(VIEWS_NETLIST) $(VIEWS_ABSTRACT) VIEWS_LEF=$(VIEWS_CASES)/broken.lef,flow/views_check_block.tcl,$(VIEWS_CASES)/abstract.log)
	grep "FAIL, port scan_en has no pin in the abstract" $(VIEWS_CASES)/abstract.log
	grep "FAIL, core_rst_n is on M3 in the abstract and on $(VIEWS_RESET_LAYER) in the pin order" $(VIEWS_CASES)/abstract.log
	grep "FAIL, VDD has shapes on {M8}, not on M9 alone" $(VIEWS_CASES)/abstract.log
	@echo "views cases: netlist with a cell that no library holds"
	sed '0,/ BUFx2_ASAP7_75t_L / s// BUFx2_ASAP7_75t_X /' $(VIEWS_DIR)/$(DESIGN).v > $(VIEWS_CASES)/broken.v
	! $(call views_sta,VIEWS_NETLIST=$(VIEWS_CASES)/broken.v,flow/views_check_block.tcl,$(VIEWS_CASES)/netlist.log)
	grep "FAIL, $(VIEWS_CASES)/broken.v does not link" $(VIEWS_CASES)/netlist.log
	@echo "views cases: parasitics without their first net"
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } /^\*END/ && skip { skip = 0; done = 1 }' \
		$(VIEWS_DIR)/$(DESIGN)_slow.spef > $(VIEWS_CASES)/broken.spef
	! $(call views_sta,VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_SPEF=$(VIEWS_CASES)/broken.spef,flow/views_check_block.tcl,$(VIEWS_CASES)/spef.log)
	grep "drives a net across instances without parasitics" $(VIEWS_CASES)/spef.log
	@echo "views cases: constraints that name a port the block lacks"
	sed '0,/{m2s_req_valid}/ s//{m2s_request_valid}/' $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(VIEWS_CASES)/broken.sdc
	! $(call views_sta,VIEWS_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEWS_CHECK_SDC=$(VIEWS_CASES)/broken.sdc,flow/views_check_block.tcl,$(VIEWS_CASES)/sdc.log)
	grep "port .m2s_request_valid. not found" $(VIEWS_CASES)/sdc.log
	@echo "views cases: fast model that carries the slow corner's delays"
	mkdir -p $(VIEWS_CASES)/models
	cp $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_typical.lib $(VIEWS_CASES)/models/
	sed 's/^library ($(DESIGN)_slow)/library ($(DESIGN)_fast)/' $(VIEWS_DIR)/$(DESIGN)_slow.lib > $(VIEWS_CASES)/models/$(DESIGN)_fast.lib
	! $(call views_sta,VIEWS_DIR=$(VIEWS_CASES)/models VIEWS_PORTS=$(VIEWS_WORK)/ports.txt,flow/views_check_liberty.tcl,$(VIEWS_CASES)/liberty.log)
	grep -m 2 "clock-to-output is .* ps at fast, not below" $(VIEWS_CASES)/liberty.log
	@echo "views cases: scan description with flops 101 and 102 of chain 3 swapped"
	awk '/^  - / { chain = $$2 } chain == "chain_3" && / \( IN SI \)/ { flop++; if (flop == 101) { held = $$0; next } \
		if (flop == 102) { print; print held; next } } { print }' $(VIEWS_DIR)/$(DESIGN)_scan.def > $(VIEWS_CASES)/swapped_scan.def
	! python3 flow/views_check_scan.py $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_CASES)/swapped_scan.def $(VIEWS_DIR)/$(DESIGN)_scan.txt \
		> $(VIEWS_CASES)/scan_swapped.log 2>&1
	length=$$(awk '/^  - / { chain = $$2 } chain == "chain_3" && / \( IN SI \)/ { flops++ } END { print flops }' \
		$(VIEWS_DIR)/$(DESIGN)_scan.def) && grep "FAIL, chain_3 differs from the netlist at flop 101 of $$length" $(VIEWS_CASES)/scan_swapped.log
	@echo "views cases: scan description without flop 200 of chain 5"
	awk '/^  - / { chain = $$2 } chain == "chain_5" && / \( IN SI \)/ && ++flop == 200 { next } { print }' \
		$(VIEWS_DIR)/$(DESIGN)_scan.def > $(VIEWS_CASES)/short_scan.def
	! python3 flow/views_check_scan.py $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_CASES)/short_scan.def $(VIEWS_DIR)/$(DESIGN)_scan.txt \
		> $(VIEWS_CASES)/scan_short.log 2>&1
	length=$$(awk '/^  - / { chain = $$2 } chain == "chain_5" && / \( IN SI \)/ { flops++ } END { print flops }' \
		$(VIEWS_DIR)/$(DESIGN)_scan.def) && grep "FAIL, chain_5 has $$((length - 1)) flops in the description and $$length in the netlist" \
		$(VIEWS_CASES)/scan_short.log
	@echo "views cases: netlist with two spare flops outside the chains, where the scan check must pass"
	sed "s/^endmodule$$/ SDFHx1_ASAP7_75t_R spare_flop_0 (.CLK(clknet_leaf_0_core_clk), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());\n\
	SDFHx1_ASAP7_75t_R spare_flop_1 (.CLK(clknet_leaf_0_noc_clk), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());\nendmodule/" \
		$(VIEWS_DIR)/$(DESIGN).v > $(VIEWS_CASES)/spare.v
	python3 flow/views_check_scan.py $(VIEWS_CASES)/spare.v $(VIEWS_SCAN) > $(VIEWS_CASES)/scan_spare.log 2>&1
	grep "views: .* flops in 16 chains, [0-9]* spare flops in none" $(VIEWS_CASES)/scan_spare.log && grep "views: PASS" $(VIEWS_CASES)/scan_spare.log
	@$(MAKE) --no-print-directory views-pins-case
	@echo "views cases: every check failed on its broken view"

views-pins-case: views-pins-case-$(OUTLINE)

views-pins-case-tall:
	@mkdir -p $(VIEWS_CASES)
	@echo "views cases: abstract with m2s_req_ready one M4 track (0.048 um) up the west edge"
	python3 tests/cases/pins/move_pin.py $(VIEWS_DIR)/$(DESIGN).lef m2s_req_ready --by 0.048 --out $(VIEWS_CASES)/moved_pin.lef
	! python3 scripts/pin_table.py check $(VIEWS_CASES)/moved_pin.lef $(VIEWS_PIN_TABLE) > $(VIEWS_CASES)/pins.log 2>&1
	grep "views: FAIL, m2s_req_ready moved from (0 48.96 0.084 48.984) to (0 49.008 0.084 49.032)" $(VIEWS_CASES)/pins.log

views-pins-case-wide:
	@mkdir -p $(VIEWS_CASES)
	@echo "views cases: abstract with the north pin m2s_req_ready mirrored onto the south edge"
	python3 tests/cases/pins/move_pin.py $(VIEWS_DIR)/$(DESIGN).lef m2s_req_ready --across --out $(VIEWS_CASES)/across_pin.lef
	! $(VIEWS_PIN_PLAN) $(VIEWS_CASES)/across_pin.lef > $(VIEWS_CASES)/plan_edge.log 2>&1
	grep "views: FAIL, m2s_req_ready is on the south edge, planned on the north edge" $(VIEWS_CASES)/plan_edge.log
	@echo "views cases: abstract with m2s_req_data[10] 1 um along the north edge, past m2s_req_data[11]"
	python3 tests/cases/pins/move_pin.py $(VIEWS_DIR)/$(DESIGN).lef 'm2s_req_data[10]' --by 1 --out $(VIEWS_CASES)/order_pin.lef
	! $(VIEWS_PIN_PLAN) $(VIEWS_CASES)/order_pin.lef > $(VIEWS_CASES)/plan_order.log 2>&1
	grep "views: FAIL, m2s_req_data\[11\] lies at .* not beyond m2s_req_data\[10\]" $(VIEWS_CASES)/plan_order.log
	@echo "views cases: abstract one M4 track (0.048 um) taller than the die"
	awk '/^  SIZE / && !done { $$4 = $$4 + 0.048; print "  " $$0; done = 1; next } { print }' \
		$(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_CASES)/size.lef
	! $(VIEWS_PIN_PLAN) $(VIEWS_CASES)/size.lef > $(VIEWS_CASES)/plan_size.log 2>&1
	grep "views: FAIL, SIZE is .*, not the die's" $(VIEWS_CASES)/plan_size.log
	@echo "views cases: abstract with m2s_req_ready one M5 track (0.048 um) along the north edge, against $(VIEWS_PIN_TABLE)"
	python3 tests/cases/pins/move_pin.py $(VIEWS_DIR)/$(DESIGN).lef m2s_req_ready --by 0.048 --out $(VIEWS_CASES)/moved_pin.lef
	$(VIEWS_PIN_PLAN) $(VIEWS_CASES)/moved_pin.lef > $(VIEWS_CASES)/plan_moved.log 2>&1
	! python3 scripts/pin_table.py check $(VIEWS_CASES)/moved_pin.lef $(VIEWS_PIN_TABLE) > $(VIEWS_CASES)/pins.log 2>&1
	grep "views: FAIL, m2s_req_ready moved from" $(VIEWS_CASES)/pins.log

# Port timing of the timing models by interface, beside an earlier release's models
# LIBERTY_AGAINST names the folder of the earlier views. The target builds nothing.
.PHONY: liberty-ports

# LIBERTY_AGAINST_DESIGN names the earlier views' top, such as coesite_gtr for the
# derivative against the tall outline.
LIBERTY_AGAINST_DESIGN ?= $(DESIGN)

liberty-ports:
	@for corner in $(VIEWS_CORNERS); do \
		python3 scripts/liberty_ports.py $(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
			$(if $(LIBERTY_AGAINST),--against $(LIBERTY_AGAINST)/$(LIBERTY_AGAINST_DESIGN)_$$corner.lib) || exit 1; \
	done

views-pins-case-sets512:
	@mkdir -p $(VIEWS_CASES)
	@echo "views cases: abstract with the west pin m2s_req_ready mirrored onto the east edge"
	python3 tests/cases/pins/move_pin.py $(VIEWS_DIR)/$(DESIGN).lef m2s_req_ready --across --out $(VIEWS_CASES)/across_pin.lef
	! $(VIEWS_PIN_PLAN) $(VIEWS_CASES)/across_pin.lef > $(VIEWS_CASES)/plan_edge.log 2>&1
	grep "views: FAIL, m2s_req_ready is on the east edge, planned on the west edge" $(VIEWS_CASES)/plan_edge.log
	@echo "views cases: abstract one M4 track (0.048 um) taller than the die"
	awk '/^  SIZE / && !done { $$4 = $$4 + 0.048; print "  " $$0; done = 1; next } { print }' \
		$(VIEWS_DIR)/$(DESIGN).lef > $(VIEWS_CASES)/size.lef
	! $(VIEWS_PIN_PLAN) $(VIEWS_CASES)/size.lef > $(VIEWS_CASES)/plan_size.log 2>&1
	grep "views: FAIL, SIZE is .*, not the die's" $(VIEWS_CASES)/plan_size.log
	@echo "views cases: abstract with m2s_req_ready one M4 track (0.048 um) up the west edge, against $(VIEWS_PIN_TABLE)"
	python3 tests/cases/pins/move_pin.py $(VIEWS_DIR)/$(DESIGN).lef m2s_req_ready --by 0.048 --out $(VIEWS_CASES)/moved_pin.lef
	! python3 scripts/pin_table.py check $(VIEWS_CASES)/moved_pin.lef $(VIEWS_PIN_TABLE) > $(VIEWS_CASES)/pins.log 2>&1
	grep "views: FAIL, m2s_req_ready moved from" $(VIEWS_CASES)/pins.log
