# Coesite-GTR layout settings

export DESIGN_NAME = coesite_gtr
export PLATFORM = asap7
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/syn/coesite_gtr.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export GTR_FLOW_SDC = $(SDC_FILE)

# Libraries and corners
# LVT first, so that synthesis, flops and fillers take it. RVT is for the
# threshold swap after routing.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
SRAMS = fakeram_256x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan of the outline that OUTLINE names, from the outline table
# The tall outline's core is release 1.0's, sized from its netlist at 53%.
export OUTLINE ?= tall
export OUTLINE_TABLE = $(PROJECT_ROOT)/flow/outlines.txt
outline_item = $(shell awk '$$1 == "$(OUTLINE)" && $$2 == "$(1)" { $$1 = $$2 = ""; sub(/^ +/, ""); print }' $(OUTLINE_TABLE))
export CORE_OUTLINE := $(call outline_item,core_um)
export OUTLINE_MARGIN := $(call outline_item,margin_um)
ifeq ($(CORE_OUTLINE),)
$(error outline $(OUTLINE) has no core_um row in $(OUTLINE_TABLE))
endif
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/io.tcl
export PIN_GROUPS = $(PROJECT_ROOT)/flow/pin_groups.txt
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Clock tree, routing and finish
include $(PROJECT_ROOT)/flow/backend.mk
