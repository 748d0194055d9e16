# TIMING OF THE ROUTED PARTITION
# Extracted once, then read back for each corner, since a SPEF read without
# a corner leaves the fast corner's hold a few ps off. Each mode is timed in
# a session of its own with the constraints as sign-off reads them.
set mode $::env(PART_REPORT_MODE)
set sdc_file 1_2_yosys.sdc
if { $mode != "func" } {
  set sdc_file pf_part_$mode.sdc
}
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $sdc_file
source $::env(PART_FLOW_DIR)/summary.tcl
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/part_final.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

part_summary ROUTED $mode $::env(REPORTS_DIR)/part_final_$mode.rpt
if { $mode == "func" } {
  set antennas [check_antennas]
  puts "SUMMARY ROUTED antenna_violations $antennas"
}
