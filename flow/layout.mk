# floorplan
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)reserve.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export FASTROUTE_TCL = $(FLOW_DIR)routing.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)strap_ends.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)place.tcl
