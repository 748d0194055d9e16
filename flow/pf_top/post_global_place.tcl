source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/feedthrough.tcl
source $::env(TOP_FLOW_DIR)/groups.tcl
join_groups 10.0
