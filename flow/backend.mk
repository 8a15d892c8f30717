# Clock tree, routing and finish settings

# Clock tree
# SLVT buffers keep the core tree's insertion delay under its cap, and the
# skew bound stops the tree builder from spending skew on data paths.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
	-root_buf BUFx16f_ASAP7_75t_SL -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
# Sign-off read hold at the fast corner about 5 ps below the flow's own margin,
# so a margin of 14 ps leaves about 7 ps there for the chip's flat timing.
export HOLD_SLACK_MARGIN = 14

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final.tcl
