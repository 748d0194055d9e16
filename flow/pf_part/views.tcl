# PARTITION VIEWS OF THE ROUTED LAYOUT
# One session for each corner, with only that corner's libraries loaded, so
# that no view takes delays of another corner. The parasitics are those of
# the partition's sign-off run, because the top balances its tree to the
# views' insertion delay, and the router's own extraction put the clock 75
# ps earlier at SS than sign-off's does. The constraints have no driving
# cells, since the model would count the port's driver into every arc. Each
# file is written under a temporary name and then renamed, because the top's
# flow may read the views at any time.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PART_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PART_VIEW_SPEF)

set corner [lindex $::env(CORNERS) 0]
set view $::env(PART_VIEW_DIR)/pf_part_$corner.lib
write_timing_model -library_name pf_part_$corner $view.new
file rename -force $view.new $view
puts [format "VIEW %s register_clock_arrival_mean_ps %.1f" $corner [mean_clock_arrival clk]]

if { $corner == "slow" } {
  set abstract $::env(PART_VIEW_DIR)/pf_part.lef
  write_abstract_lef -bloat_occupied_layers $abstract.new
  file rename -force $abstract.new $abstract
}
