source [file join [file dirname [info script]] load_layout.tcl]

# WORST SLACK AND TOTAL NEGATIVE SLACK
puts "session mode $::env(CHECK_MODE) corner $::env(CHECK_CORNER)"
puts "setup_wns [format %.2f [worst_slack -max]]"
puts "setup_tns [format %.2f [total_negative_slack -max]]"
puts "hold_wns [format %.2f [worst_slack -min]]"
puts "hold_tns [format %.2f [total_negative_slack -min]]"

# PATHS ACROSS PARTITION EDGES
# A path crosses an edge when it passes a pin of a partition instance.
set edges [get_pins -of_objects [get_cells $partitions]]
puts "edge_pins [llength $edges]"
foreach {delay check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay -through $edges -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  puts "crossing_${check}_paths [llength $ends]"
  foreach end $ends {
    set slack [format %.2f [get_property $end slack]]
    puts "crossing_$check $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
  report_checks -path_delay $delay -through $edges -format full_clock_expanded -fields {slew cap input_pin} -digits 1
}

# PORT PATHS
foreach {delay check} {max setup min hold} {
  set ends [concat \
    [find_timing_paths -path_delay $delay -from [all_inputs -no_clocks] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] \
    [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]]
  puts "port_${check}_paths [llength $ends]"
  foreach end $ends {
    set slack [format %.2f [get_property $end slack]]
    puts "port_$check $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
  report_checks -path_delay $delay -from [all_inputs -no_clocks] -format full_clock_expanded -digits 1
}

# WORST SLACK BY LEVEL
# The worst slack of the register and macro data pins of each level, so that
# a partition's own paths can be held against its sign-off run.
set worst [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level ni $partitions} {
    set level top
  }
  foreach {property check} {slack_max setup slack_min hold} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {![dict exists $worst $level $check] || $slack < [dict get $worst $level $check]} {
      dict set worst $level $check $slack
    }
  }
}
foreach level [concat top $partitions] {
  foreach check {setup hold} {
    if {[dict exists $worst $level $check]} {
      puts "level_$check $level [format %.2f [dict get $worst $level $check]]"
    } else {
      puts "level_$check $level none"
    }
  }
}

# WORST PATHS OVERALL
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
puts "session end"
