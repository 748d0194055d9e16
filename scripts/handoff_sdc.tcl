# LIBRARIES AND NETLIST
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach file $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# PARASITICS
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# CONSTRAINTS
# The project's constraints work out their port budgets from the built
# tree's clock arrivals as they are read. The timer then writes them out
# resolved, with every value as read and no file sourced.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set output $::env(HANDOFF_OUTPUT)
write_sdc -no_timestamp -digits 6 $output.new
file rename -force $output.new $output
puts "HANDOFF SDC $output written from $::env(HANDOFF_SDC)"
