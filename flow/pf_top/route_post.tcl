# ROUTED TIMING
# A clean route is timed on extracted wires and repaired there, where
# sign-off's flat timing had found the crossbar short by some 60 ps of setup
# and 10 ps of hold that the global routes did not show.
if { [design_is_routed] && [env_var_exists_and_non_empty TOP_ROUTED_REPAIR_TCL] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
  source $::env(TOP_ROUTED_REPAIR_TCL)
}

# The stock step stops on unrouted nets before it saves the database, which
# loses a route that detailed routing could not close. The database is saved
# here, so that the run record and the later steps can read it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
