source $::env(PART_FLOW_DIR)/summary.tcl
part_summary GRT func $::env(REPORTS_DIR)/part_grt_func.rpt
