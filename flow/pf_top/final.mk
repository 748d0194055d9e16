# FINAL REPORT
# The drop analysis of the final report needs a resistance on M8 and M9.
# The final DEF with the M7 reservation comes from final_def.tcl, which the
# top's make rule runs after the report.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
