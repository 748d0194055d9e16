# GLOBAL ROUTE TRIAL
# A global route of the placed top, ahead of the clock tree, to judge the
# channels, the east column and the M7 left over the partitions. It writes
# the route guides for the channel-usage report and the congestion report.
read_db $::env(TOP_TRIAL_ODB)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $::env(TOP_TRIAL_DIR)/congestion.rpt -allow_congestion
write_guides $::env(TOP_TRIAL_DIR)/route.guide
