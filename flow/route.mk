# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route.tcl
# resistance-aware global routing: without it, the clock nets of the gated branches beside the rule banks went round
# the banks' north ends instead of over them on M6, and clk_core's skew at the fast corner rose from 42 ps with
# placement estimates to 196 ps with global-route parasitics; with it, 36 ps and zero overflow
export ENABLE_RESISTANCE_AWARE = 1
