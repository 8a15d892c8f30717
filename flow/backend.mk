# Clock tree, routing and finish settings

# Clock tree
# SLVT buffers keep the core tree's insertion delay under its cap, and the
# skew bound stops the tree builder from spending skew on data paths. The
# bound is the outline's (the outline table's cts_max_skew_ps row).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
CTS_MAX_SKEW_PS := $(call outline_item,cts_max_skew_ps)
ifeq ($(CTS_MAX_SKEW_PS),)
$(error outline $(OUTLINE) has no cts_max_skew_ps row in $(OUTLINE_TABLE))
endif
# The tree builder makes the leaves that drive the sink clusters from LVT
# buffers, so that it balances the tree with their own delays. Leaves swapped
# to LVT after an SLVT tree was built left the tall outline at 71.7 ps of skew
# and 1,368 hold buffers, against 53.8 ps and 1,082 this way.
# An outline's cts_leaf_build row of SL has the builder make SLVT leaves,
# which the post-tree step then takes to LVT.
CTS_LEAF_BUILD := $(or $(call outline_item,cts_leaf_build),L)
CTS_LEAF_BUFFERS ?= $(if $(filter L,$(CTS_LEAF_BUILD)),BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L)
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
	-root_buf BUFx16f_ASAP7_75t_SL -max_skew $(CTS_MAX_SKEW_PS) \
	$(if $(CTS_LEAF_BUFFERS),-sink_clustering_buffer {$(CTS_LEAF_BUFFERS)})
export SKIP_CTS_REPAIR_TIMING = 1
# Sinks of a leaf moved into a bank channel that would lie farther than the
# outline's channel_leaf_reach_um row from it go to a nearer leaf; an outline
# without the row keeps every sink on its leaf.
export CTS_LEAF_REACH_UM := $(call outline_item,channel_leaf_reach_um)
# The post-tree step takes LVT on the leaf buffers that drive flops, for
# leakage. The outline's cts_leaf_keep row lists the leaves that stay SLVT
# (moved, extremes); an outline without the row swaps every flop leaf.
export CTS_LEAF_KEEP := $(call outline_item,cts_leaf_keep)
CTS_LEAF_LVT ?= 1
export CTS_LEAF_LVT

# Setup margins, derived from the functional core period in ps
CORE_PERIOD_PS := $(shell sed -n 's/^set core_func_period \([0-9]*\).*/\1/p' $(PROJECT_ROOT)/constraints/func.sdc)
ifeq ($(CORE_PERIOD_PS),)
$(error no core_func_period in constraints/func.sdc)
endif
# The threshold swap keeps 5% of the period at the slow corner in each mode by
# the router's extraction, for the chip's flat timing and the SRAM estimates,
# and 9 ps more for the difference to sign-off's extraction.
export VT_SETUP_TARGET := $(shell echo $$(( ($(CORE_PERIOD_PS) * 5 + 50) / 100 + 9 )))
# Setup repair after the tree keeps 15 ps over the swap's target, so that the
# swap has slack to spend, and downsizing keeps 10 ps over the repair.
export SETUP_SLACK_MARGIN := $(shell echo $$(( $(VT_SETUP_TARGET) + 15 )))
export DOWNSIZE_SETUP_TARGET := $(shell echo $$(( $(SETUP_SLACK_MARGIN) + 10 )))
# The shift mode's repair after the tree keeps the same margin, so that its
# reset paths reach the swap over its target. At 40 ps the derivative's
# shift mode came to the swap at 18.9 ps, which then stood as its target.
export SHIFT_SETUP_MARGIN := $(SETUP_SLACK_MARGIN)
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
# Hold repair pads to 10 ps. Sign-off read +8.8 ps at the fast corner on
# that layout (run 11), over the 7 ps that the chip's flat timing needs.
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route.tcl

# Final report, after the threshold swap on the routed design
# The swap's setup target is set with the margins above. One step to a faster
# flavor is taken to gain a fifth of the cell's delay.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final.tcl
export VT_FASTER_SHARE = 0.2
# Drivers of nets longer than this keep a faster flavor, for their slew.
export VT_LONG_NET_UM = 60
