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

# PORT REFERENCE
# Sign-off times the top with each partition as a hardened macro, so the port
# budgets count from the mean clock arrival of the top's own registers. Read
# flat, the constraints would take that mean over the partitions' registers
# too, which are clocked earlier, and refer every port to a register inside a
# partition (13.4 ps early at FF on top_route_05). While the SDC is read, a
# port delay with a reference pin is referred instead to the top's own
# register nearest the top's mean, chosen as sign-off chooses it.
proc top_reference {clock partitions} {
  if {[info exists ::port_reference($clock)]} {
    return $::port_reference($clock)
  }
  set_propagated_clock [all_clocks]
  set head "([get_name [get_clocks $clock]] ^) r "
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $partitions} continue
    set instance [get_property $pin instance]
    set drives_clock 0
    foreach output_pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[get_property $output_pin is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} continue
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      lappend times [list $name $pin [expr {($early + $late) / 2}]]
    }
  }
  if {![llength $times]} {
    error "no register of the top's own sees a rising edge of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 2 }]] / [llength $times]}]
  set ranked [lmap time $times { list [expr {abs([lindex $time 2] - $mean)}] {*}$time }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name pin arrival
  puts "port_reference [get_name [get_clocks $clock]] $name [format %.2f $arrival] [format %.2f $mean] [llength $times]"
  set ::port_reference($clock) $pin
  return $pin
}

proc refer_port_delays {partitions} {
  foreach command {set_input_delay set_output_delay} {
    rename $command ::sdc_$command
    proc $command {args} [string map [list COMMAND $command PARTITIONS [list $partitions]] {
      set at [lsearch -exact $args -reference_pin]
      set named [lsearch -exact $args -clock]
      if {$at >= 0 && $named >= 0} {
        lset args [expr {$at + 1}] [top_reference [lindex $args [expr {$named + 1}]] PARTITIONS]
      }
      uplevel 1 [list ::sdc_COMMAND {*}$args]
    }]
  }
}

proc restore_port_delays {} {
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename ::sdc_$command $command
  }
}

# CONSTRAINTS
# The SDC picks its reference pin from the clock arrivals of the built tree,
# and a load that it sets is timed right only once the parasitics are read
# again, so they are read before and after it.
set ::clock_tree_built 1
if {[llength $partitions]} {
  refer_port_delays $partitions
}
set failed [catch {read_sdc $::env(CHECK_SDC)} message options]
if {[llength $partitions]} {
  restore_port_delays
}
if {$failed} {
  return -options $options $message
}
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
