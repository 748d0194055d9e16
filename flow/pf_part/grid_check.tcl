# GRID DROP OF THE PLACED PARTITION
# Static drop inside the partition with the grid fed over its M6 supply pins,
# as the top feeds it, and the SRAMs at the specification's powers. The cells
# take their own switching estimate at the default activity; sign-off reads
# the workload's activity later.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Each supply must be one connected grid that reaches every cell and macro.
check_power_grid -net VDD
check_power_grid -net VSS

set corner [lindex $::env(CORNERS) 0]
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.004 -corner $corner
}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.003 -corner $corner
}

report_power -corner $corner
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $corner -fed_at_ports -voltage_file $::env(REPORTS_DIR)/part_place_ir_$net.csv
}
