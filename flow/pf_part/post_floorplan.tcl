source $::env(PART_FLOW_DIR)/plan.tcl
source $::env(PART_FLOW_DIR)/pins.tcl

# SCAN
source $::env(PART_COMMON_DIR)/scan_swap.tcl
swap_to_scan_flops scan_en
