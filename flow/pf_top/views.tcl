# TIMING VIEWS OF THE ROUTED TOP
# One session for each corner, with only that corner's libraries loaded, so
# that no view takes delays of another corner. The constraints have no
# driving cells, because the model would count the port's driver into every
# arc. Files are written under a temporary name and then renamed.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(TOP_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set corner [lindex $::env(CORNERS) 0]
set view $::env(TOP_VIEW_DIR)/pf_top_$corner.lib
write_timing_model -library_name pf_top_$corner $view.new
file rename -force $view.new $view
