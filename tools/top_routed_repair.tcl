# Repair on extracted wires after the top's detailed route, with the
# router's own command. The margins are the flow's (setup 0 ps, hold 10 ps),
# written out because the route step no longer holds the repair variables.
# Hold repair mends only the ends that miss its margin: left to itself it
# also pads ends that meet it, and once put 2,995 buffers in for a single
# end at 9.9 ps. Slew is repaired with 10% in hand, since the scan-enable
# tree came within 5 ps of its limit without it. The flow's list of barred
# cells holds here too.
if { [info exists ::env(DONT_USE_CELLS)] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set rules [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$rules -for_timing
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -setup_margin 0 -hold_margin 10 -extract_args $rules \
  -hold_args [list -hold_missed_only] -design_args [list -slew_margin 10] \
  -route_args [list -droute_time_limit 1800]
report_worst_slack -max
report_worst_slack -min
