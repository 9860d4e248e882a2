# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)route.tcl
