# Coesite-GTR layout settings

export PLATFORM = asap7
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7

# Outline rows
export OUTLINE ?= tall
export OUTLINE_TABLE = $(PROJECT_ROOT)/flow/outlines.txt
outline_item = $(shell awk '$$1 == "$(OUTLINE)" && $$2 == "$(1)" { $$1 = $$2 = ""; sub(/^ +/, ""); print }' $(OUTLINE_TABLE))

# Top module of the outline
# An outline without a design row builds coesite_gtr from build/syn, and
# another top from its own folder (build/syn_512 for coesite_gtr_512).
export DESIGN_NAME := $(or $(call outline_item,design),coesite_gtr)
SYNTH_DIR := $(if $(filter coesite_gtr,$(DESIGN_NAME)),syn,syn_$(DESIGN_NAME:coesite_gtr_%=%))

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/$(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export GTR_FLOW_SDC = $(SDC_FILE)

# Libraries and corners
# LVT first, so that synthesis, flops and fillers take it. RVT is for the
# threshold swap after routing.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
SRAMS := $(or $(call outline_item,srams),fakeram_256x64 fakeram7_256x34)
export ADDITIONAL_LEFS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan of the outline that OUTLINE names, from the outline table
# The tall outline's core is release 1.0's, sized from its netlist at 53%.
# A bank of two halves stacks a second row of its three macros.
export CORE_OUTLINE := $(call outline_item,core_um)
export OUTLINE_MARGIN := $(call outline_item,margin_um)
export BANK_HALVES := $(or $(call outline_item,bank_halves),1)
export BANK_HALF_GAP := $(or $(call outline_item,half_gap_um),0)
ifeq ($(CORE_OUTLINE),)
$(error outline $(OUTLINE) has no core_um row in $(OUTLINE_TABLE))
endif
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y := $(or $(call outline_item,rows_halo_y_um),1)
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
