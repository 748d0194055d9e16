# FINAL DEF
# The stock final report deletes every routing obstruction before it writes
# the DEF, and it stops at extraction when the route is not clean, before
# any later hook. The blockages of the reserved M7 tracks belong to the
# hand-off and to sign-off's view of the layout, so the DEF is written here
# again from the final database, with the reservation alone laid anew.
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
source $::env(TOP_FLOW_DIR)/m7_reserve.tcl
write_def $::env(RESULTS_DIR)/6_final.def
