# ROUTED TIMING
# A clean route is timed on extracted wires and repaired there, where
# sign-off's flat timing had found the crossbar short by some 60 ps of setup
# and 10 ps of hold that the global routes did not show.
#
# The constraints hold scan_en and test_mode constant, and no repair looks at
# the trees behind a constant, while sign-off holds their slew to the limit
# in every mode (1,498 scan-enable pins over it on top_route_02). The
# constants are lifted while the repair runs, so that it buffers those trees
# too, and set again after it.
#
# Flat timing counts the port budgets from the mean clock arrival of every
# register, the partitions' own among them, and at FF that mean came 13 ps
# before the mean of the top's registers that this view takes
# (top_route_02). For the repair, each input's earliest arrival comes
# TOP_PORT_HOLD_MARGIN sooner than its budget says, and each output must
# hold that much longer. The slice ports' output registers met the repair's
# 10 ps of hold at FF on the router's extraction and kept 0.56 ps on
# sign-off's (top_route_08).
if { [design_is_routed] && [env_var_exists_and_non_empty TOP_ROUTED_REPAIR_TCL] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
  set stream [open $::env(RESULTS_DIR)/5_1_grt.sdc]
  foreach line [split [read $stream] \n] {
    if { [regexp {^(set_input_delay|set_output_delay) (\S+) (.* -min .*)$} $line -> command budget rest] } {
      eval $command [expr {$budget - $::env(TOP_PORT_HOLD_MARGIN)}] $rest
    }
  }
  close $stream
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  source $::env(TOP_ROUTED_REPAIR_TCL)
  set_case_analysis 0 $test_controls
}

# The stock step stops on unrouted nets before it saves the database, which
# loses a route that detailed routing could not close. The database is saved
# here, so that the run record and the later steps can read it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
