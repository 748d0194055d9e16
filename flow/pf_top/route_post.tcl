# The stock step stops on unrouted nets before it saves the database, which
# loses a route that detailed routing could not close. The database is saved
# here, so that the run record and the later steps can read it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
