source $::env(FLOW_DIR)spares.tcl

# port buffers, the placer's repair buffers and the spares join no supply until the connections are applied again
global_connect
