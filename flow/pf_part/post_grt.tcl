source $::env(PART_FLOW_DIR)/summary.tcl

# SCAN ENABLE
# Repair passes over nets under case analysis, so the scan enable, which
# reaches every flop and clock gate, kept slews of up to 450 ps that sign-off
# reads all the same. Its buffers are repaired here on global-route wires with
# the test controls free, 20% inside the limit, and the constants put back.
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing

part_summary GRT func $::env(REPORTS_DIR)/part_grt_func.rpt
