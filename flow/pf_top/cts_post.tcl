source $::env(TOP_FLOW_DIR)/clock_balance.tcl
detailed_placement

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which the constraints read
# only once the tree is built. Setup is repaired at the slow corner and hold
# at the fast one.
set ::clock_tree_built 1
source $::env(TOP_SDC)
if { [env_var_exists_and_non_empty TOP_LAYOUT_TOOL_TCL] } {
  source $::env(TOP_LAYOUT_TOOL_TCL)
}
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report $::env(REPORTS_DIR)/top_cts.rpt
source $::env(TOP_FLOW_DIR)/clock_report.tcl
write_def $::env(RESULTS_DIR)/4_cts.def
puts "Tree timing: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst setup slack,\
 [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total, [sta::format_time [sta::worst_slack_cmd min] 1] ps worst hold slack"
