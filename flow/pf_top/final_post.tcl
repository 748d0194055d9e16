# The stock final report deletes routing obstructions before it writes the
# final DEF. The blockages of the reserved M7 tracks belong to the hand-off
# and to sign-off's view of the layout, so they are laid again and the DEF
# is written once more.
source $::env(TOP_FLOW_DIR)/m7_reserve.tcl
write_def $::env(RESULTS_DIR)/6_final.def
