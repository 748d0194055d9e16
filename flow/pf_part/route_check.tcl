# ROUTABILITY OF THE PLACED PARTITION
# A global route of the placed design, before any tree or repair, tells
# whether the bank channels and the victim column have room for their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set congestion $::env(REPORTS_DIR)/part_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing

set report $::env(REPORTS_DIR)/part_place_route.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  set line [format "ROUTED func %s setup_wns_ps %.1f setup_tns_ps %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
  puts $channel $line
  puts $line
}
close $channel
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {capacitance fanout} -digits 1 >> $report
