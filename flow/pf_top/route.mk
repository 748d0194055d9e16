# GLOBAL ROUTE
# The crossbar leaves a few hundred gcell edges over the derated capacity of
# M3 at the east edge of its region, which the router's own estimate puts at
# a dozen edges beyond what detailed routing can fill, so the global route
# goes on with that overflow and detailed routing settles it.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_pre.tcl
export TOP_ROUTE_ADJUSTMENT = M2 0.5 M3 0.2 M4-M7 0.1
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -allow_congestion -verbose

# DETAILED ROUTE
export DETAILED_ROUTE_ARGS  = -droute_end_iter 64 -verbose 1 $(TOP_DROUTE_TOOL_ARGS)
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_post.tcl

# Extra hold, in ps, that the repair on extracted wires gives the inputs.
export TOP_PORT_HOLD_MARGIN = 15
