# scan
export PRE_RESIZE_TCL = $(FLOW_DIR)scan_stitch.tcl

# corners: repair sees the slow corner for setup and the fast one for hold; the SRAMs have their typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30

# timing repair after the tree, against port budgets taken from it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)repair.tcl
export FLOW_SDC = $(FLOW_DIR)sdc/func.sdc
# sign-off's hold at the fast corner came out 5 ps below repair's estimate on whole run 8, so 10 ps leaves about 5;
# the data ports get 10 ps more in flow/repair.tcl
export HOLD_SLACK_MARGIN = 10
# setup at sign-off came out 31 ps below the global-route estimate on the long control paths into the policers,
# and 83 pins went over the slow corner's 320 ps slew limit once extracted, so repair aims above both
export SETUP_SLACK_MARGIN = 25
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
