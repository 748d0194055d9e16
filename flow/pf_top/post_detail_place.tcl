# SECOND REPAIR
# Legalizing moves repair's buffers off the partitions into the channels and
# into their groups' regions, which lengthens some wires. A second repair
# from the legal places mends them, setup repair follows, and the new cells
# join their groups before a local legalization.
if { [env_var_exists_and_non_empty TOP_LAYOUT_TOOL_TCL] } {
  source $::env(TOP_LAYOUT_TOOL_TCL)
}
estimate_parasitics -placement
repair_design
repair_timing -setup
source $::env(TOP_FLOW_DIR)/groups.tcl
join_groups 10.0
detailed_placement
estimate_parasitics -placement

# PLACED VIEWS AND TIMING
# The DEF serves sign-off's early check, the pictures and the project's own
# checks, since other tools can't read the database.
write_def $::env(RESULTS_DIR)/3_place.def

set report $::env(REPORTS_DIR)/top_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "Placed timing: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst slack, \
[sta::format_time [sta::total_negative_slack_cmd max] 1] ps total negative slack"
