# LIBRARIES AND NETLISTS
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
foreach file $::env(HANDOFF_NETLISTS) {
  read_verilog $file
}
link_design $::env(HANDOFF_TOP)

# CONSTRAINTS
# Every message between the markers is held against the SDC. The project's
# constraints, read for comparison, then refer their port budgets to a
# register as the hand-off SDC does.
set ::clock_tree_built 1
puts "HANDOFF_SDC_BEGIN"
read_sdc $::env(HANDOFF_SDC)
puts "HANDOFF_SDC_END"
puts "HANDOFF_CLOCKS [llength [all_clocks]]"

puts "HANDOFF_SETUP_BEGIN"
check_setup -verbose
puts "HANDOFF_SETUP_END"
