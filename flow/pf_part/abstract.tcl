# PARTITION VIEWS
# One session for each corner, with only that corner's libraries loaded, so
# that the view takes no delays of the other corner. The constraints have no
# driving cells, because the view would count the port's driver into every
# arc. Clocks stay ideal: the partition is placed but has no tree yet.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PART_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pf_part_$corner $::env(PART_VIEW_DIR)/pf_part_$corner.lib

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(PART_VIEW_DIR)/pf_part.lef
}
