# LIBRARIES
foreach file $::env(CHECK_LIBERTY) {
  read_liberty $file
}

# NETLISTS
foreach file $::env(CHECK_NETLISTS) {
  read_verilog $file
}
link_design $::env(CHECK_TOP)

# A partition that links to a Liberty view or a black box has no cells of its own.
set partitions {}
if {[info exists ::env(CHECK_PARTITIONS)]} {
  set partitions $::env(CHECK_PARTITIONS)
}
foreach instance $partitions {
  if {![llength [get_cells -quiet $instance/*]]} {
    error "$instance is not linked to the partition's netlist"
  }
}

# PARASITICS
proc read_parasitics {partitions} {
  read_spef $::env(CHECK_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(CHECK_PARTITION_SPEF)
  }
}
read_parasitics $partitions

# CONSTRAINTS
# The SDC picks its reference pin from the clock arrivals of the built tree,
# and a load that it sets is timed right only once the parasitics are read
# again, so they are read before and after it.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The top's constraints have no SRAMs of their own, so the partition's derate
# of their typical-only views is repeated here for the flat design.
if {[llength $partitions]} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
}

read_parasitics $partitions

# UNANNOTATED NETS
# Unused carry outputs and SRAM read bits drive no load and carry no wire, so
# only unannotated drivers with loads count against the parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unannotated_loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
      set net [get_nets -quiet -of_objects $port]
    } else {
      lappend unannotated_loaded $name
      continue
    }
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend unannotated_loaded $name
  }
}
puts "unannotated_drivers $unannotated"
puts "unannotated_loaded [llength $unannotated_loaded] [lrange $unannotated_loaded 0 4]"
