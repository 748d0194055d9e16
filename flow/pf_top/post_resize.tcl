source $::env(TOP_FLOW_DIR)/groups.tcl
join_groups 10.0
