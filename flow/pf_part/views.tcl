# PARTITION VIEWS OF THE ROUTED LAYOUT
# One session for each corner, with only that corner's libraries loaded, so
# that no view takes delays of another corner. The constraints have no
# driving cells, because the model would count the port's driver into every
# arc. Each file is written under a temporary name and then renamed, since
# the top's flow may read the views at any time.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PART_VIEW_SDC)
source $::env(PART_FLOW_DIR)/wire_rc.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

set corner [lindex $::env(CORNERS) 0]
set view $::env(PART_VIEW_DIR)/pf_part_$corner.lib
write_timing_model -library_name pf_part_$corner $view.new
file rename -force $view.new $view

# Worst clock pin slew of this corner, for the record.
set worst_slew 0.0
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */clk]] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
puts [format "VIEW %s clock_pin_slew_max_ps %.1f" $corner $worst_slew]

if { $corner == "slow" } {
  set abstract $::env(PART_VIEW_DIR)/pf_part.lef
  write_abstract_lef -bloat_occupied_layers $abstract.new
  file rename -force $abstract.new $abstract
}
