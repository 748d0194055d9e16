# Repair on extracted wires after the top's detailed route, with the
# router's own command: setup and hold to the flow's margins, each round
# routed and extracted again, and a round that loses is taken back.
report_worst_slack -max
report_worst_slack -min
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_time_limit 1800]
report_worst_slack -max
report_worst_slack -min
