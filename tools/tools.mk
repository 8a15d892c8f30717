# Team tools

SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIV_EXE := eqcheck
SIM_EXE := poppy

# Synthesis at the slow corner
SYN_VT ?= L
SYN_EFFORT ?= high
SYN_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYN_CELL_LIBS = \
	$(SYN_LIB_DIR)/asap7sc7p5t_INVBUF_$(SYN_VT)VT_SS_nldm_220122.lib.gz \
	$(SYN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(SYN_VT)VT_SS_nldm_211120.lib.gz \
	$(SYN_LIB_DIR)/asap7sc7p5t_AO_$(SYN_VT)VT_SS_nldm_211120.lib.gz \
	$(SYN_LIB_DIR)/asap7sc7p5t_OA_$(SYN_VT)VT_SS_nldm_211120.lib.gz \
	$(SYN_LIB_DIR)/asap7sc7p5t_SEQ_$(SYN_VT)VT_SS_nldm_220123.lib
SYN_GATE_LIB = $(SYN_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
SYN_MACRO_LIBS = $(foreach name,$(SRAMS),$(SYN_LIB_DIR)/$(name).lib)
SYN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(SYN_VT)_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
SYN_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL

# Run the synthesis script; $(1) is the output folder, $(2) the top's parameters
run_synth = mkdir -p $(1) && env SYN_TOP=$(DESIGN) SYN_FILES="$(RTL_FILES)" SYN_PARAMS="$(2)" \
	SYN_LIBS="$(SYN_CELL_LIBS) $(SYN_GATE_LIB) $(SYN_MACRO_LIBS)" SYN_LEFS="$(SYN_LEFS)" \
	SYN_DONT_USE="$(SYN_DONT_USE)" SYN_SDC=$(SYN_SDC) SYN_SDC_DIRS="constraints /opt/signoff" \
	SYN_OUT=$(1) SYN_THREADS=$(THREADS) SYN_EFFORT=$(SYN_EFFORT) \
	$(SYNTH_EXE) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -30 $(1)/synth.log; exit 1; }

# Place and route through OpenROAD-flow-scripts
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYN_DIR)/$(DESIGN).v) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Run a script of OpenROAD commands in the layout tool; $(1) is the script, $(2) the log
run_pnr = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Equivalence of a layout netlist with the RTL; $(1) is the netlist, $(2) the synthesis stages, $(3) the work folder
EQ_LIBS = $(CHECK_LIBS)
run_equivalence = env EQ_TOP=$(DESIGN) EQ_RTL="$(RTL_FILES)" EQ_PARAMS="$(SYN_PARAMS)" EQ_CLOCKS="core_clk noc_clk" \
	EQ_LIBS="$(EQ_LIBS)" EQ_WALL=3600 THREADS=$(THREADS) bash tools/eqcheck.sh $(1) $(2) $(3)
