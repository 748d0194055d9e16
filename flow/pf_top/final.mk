# FINAL REPORT
# The drop analysis of the final report needs a resistance on M8 and M9, and
# the final DEF keeps the M7 reservation.
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_post.tcl
