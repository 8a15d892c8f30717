# Clock tree, routing and finish settings

# Clock tree
# SLVT buffers keep the core tree's insertion delay under its cap, and the
# skew bound stops the tree builder from spending skew on data paths.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
	-root_buf BUFx16f_ASAP7_75t_SL -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair keeps 80 ps in hand, so that the threshold swap after routing
# has slack to spend above its own target.
export SETUP_SLACK_MARGIN = 80
# Downsizing after the tree keeps 10 ps over that.
export DOWNSIZE_SETUP_TARGET = 90
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
# Hold repair pads to 10 ps. Sign-off read +8.8 ps at the fast corner on
# that layout (run 11), over the 7 ps that the chip's flat timing needs.
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route.tcl

# Final report, after the threshold swap on the routed design
# The swap keeps 65 ps of setup slack at the slow corner in each mode by the
# router's extraction: the 56 ps that the chip keeps for its flat timing and
# the SRAM estimates, and 9 ps for the difference to sign-off's extraction.
# One step to a faster flavor is taken to gain a fifth of the cell's delay.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final.tcl
export VT_SETUP_TARGET = 65
export VT_FASTER_SHARE = 0.2
# Drivers of nets longer than this keep a faster flavor, for their slew.
export VT_LONG_NET_UM = 60
