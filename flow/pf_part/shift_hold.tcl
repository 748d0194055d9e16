# SHIFT-MODE HOLD
# The flow repairs timing in the functional mode, where scan_en is 0 and no
# scan input is timed. In shift mode every flop loads its neighbour's output
# through a short wire, so those hops get their own hold repair here, in a
# session that reads the shift constraints alone.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb pf_part_shift.sdc
source $::env(PART_FLOW_DIR)/summary.tcl
estimate_parasitics -placement

repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
part_summary CTS shift $::env(REPORTS_DIR)/part_cts_shift.rpt

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
