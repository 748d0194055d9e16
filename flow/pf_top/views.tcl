# TIMING VIEWS OF THE ROUTED TOP
# One session for each corner, with only that corner's libraries loaded, so
# that no view takes delays of another corner. The parasitics are those of
# the top's sign-off run, since the router's own extraction puts the clock
# earlier than sign-off's does. They are read before the constraints, whose
# port budgets count from the mean clock arrival that the SDC works out as
# it is read, and again after them, because a load that the SDC sets is timed
# right only once the parasitics are read again. The constraints have no
# driving cells, because the model would count the port's driver into every
# arc. Files are written under a temporary name and then renamed.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(TOP_VIEW_SPEF)
source $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_VIEW_SPEF)

set corner [lindex $::env(CORNERS) 0]
set view $::env(TOP_VIEW_DIR)/pf_top_$corner.lib
write_timing_model -library_name pf_top_$corner $view.new
file rename -force $view.new $view
puts [format "VIEW %s register_clock_arrival_mean_ps %.1f" $corner [mean_clock_arrival clk]]
