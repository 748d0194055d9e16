# CLOCK TREE
# A drawn trunk feeds the partitions and the taps of the regions, the tree
# builder makes the trees below the taps and the clock gates, and the balance
# step pads the taps. Repair waits for the balance.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                $(TOP_CTS_TOOL_ARGS)
export TOP_CLOCK_STATION_CELL = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_TAP_CELL     = BUFx12f_ASAP7_75t_L
export TOP_CLOCK_PAD_CELL     = BUFx2_ASAP7_75t_L

# REPAIR AFTER THE TREE
# Times in ps. The hold margin covers the gap between the flow's timing and
# sign-off's extraction.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
