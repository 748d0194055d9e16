source [file join [file dirname [info script]] load_layout.tcl]

# MAXIMUM TRANSITION
# Every pin over its transition limit in this mode and corner, as the
# constraints set the limits: on clock paths and on data paths apart. Then
# the slowest edges of the clock network, whether over or not, so that the
# margin to the clock-path limit stands in the report.
puts "session $::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER)"
puts "violation_count [sta::max_slew_violation_count]"
with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
# A row names the pin, its limit, its slew and the slack; the header and
# rule lines are known, and any other line is passed on as unparsed. A pin
# on the clock network is on a clock path.
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] && ![catch {sta::is_clock $pin} is_clock] && $is_clock} {
      set path clock
    } else {
      set path data
    }
    puts "over $name $limit $slew $path"
  } else {
    puts "unparsed $line"
  }
}

set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  # A partition instance's own pins, read flat, are hierarchical: the pins
  # of the cells on either side carry the slews.
  if {[get_property $pin is_hierarchical]} continue
  if {![sta::is_clock $pin]} continue
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $slew} {
      set slew $value
    }
  }
  lappend clock_pins [list [get_full_name $pin] $slew]
}
puts "clock_pins [llength $clock_pins]"
foreach entry [lrange [lsort -real -decreasing -index 1 $clock_pins] 0 9] {
  puts [format "clock_slew %s %.2f" {*}$entry]
}
puts "unannotated_loaded [llength $unannotated_loaded]"
puts "session end"
