source [file join [file dirname [info script]] load_layout.tcl]

# CLOCK SINKS
# One line a clock pin of a register or macro: clock, master, pin, early and
# late arrival of the rising edge in ps. A pin that no rising clock edge
# reaches is written with dashes. Clock gates drive clocks and are no sinks.
set output [open $::env(CHECK_OUTPUT) w]
puts $output "# corner $::env(CHECK_CORNER)"
set pattern {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)}
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  set drives_clock 0
  foreach output_pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[get_property $output_pin is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue

  set master [get_property $instance ref_name]
  set name [get_full_name $pin]
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found 0
  foreach {line clock early late} [regexp -all -inline -line $pattern $text] {
    puts $output [join [list $clock $master $name $early $late] "\t"]
    incr found
  }
  if {!$found} {
    puts $output [join [list - $master $name - -] "\t"]
  }
}

# PARTITION CLOCK PINS
# The first cells on each partition's clock net give the top's insertion
# delay at the partition's edge.
foreach instance $partitions {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach {line clock early late} [regexp -all -inline -line $pattern $text] {
      puts $output "# edge $instance $clock [get_full_name $pin] $early $late"
    }
  }
}

# MACRO COUNT
foreach pattern $::env(CHECK_MACROS) {
  set count [llength [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]]
  puts $output "# instances $pattern $count"
}
puts $output "# unannotated_loaded [llength $unannotated_loaded]"
puts $output "# end"
close $output
