source $::env(TOP_FLOW_DIR)/m7_reserve.tcl
source $::env(TOP_FLOW_DIR)/tie_split.tcl
source $::env(TOP_FLOW_DIR)/scan_swap.tcl
