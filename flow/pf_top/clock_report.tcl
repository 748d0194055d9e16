# CLOCK AND TIMING REPORT
# Latency and slew at the registers of each region and at the partition
# pins, then slack at both corners, into $report.
source $::env(TOP_FLOW_DIR)/clock_sinks.tcl
set block [ord::get_db_block]
set stream [open $report w]
puts $stream "Clock arrival at the registers behind each tap (ps, worst corner)"
foreach tap_name {clock_tap_west clock_tap_east clock_tap_north clock_tap_south} {
  set tap_inst [$block findInst $tap_name]
  set tap_pins [clock_sinks_behind $tap_inst]
  set arrivals [lmap tap_pin $tap_pins { get_property $tap_pin arrival_max_rise }]
  set slews [lmap tap_pin $tap_pins { get_property $tap_pin slew_max_rise }]
  puts $stream [format "  %-16s %5d registers, arrival %6.1f to %6.1f, mean %6.1f, largest slew %5.1f" \
    $tap_name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$slews]]
}
puts $stream "Clock arrival at the partition pins (ps, worst corner)"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set clock_pin [get_pins [$inst getName]/clk]
    puts $stream [format "  %-8s arrival %6.1f, slew %5.1f" [$inst getName] \
      [get_property $clock_pin arrival_max_rise] [get_property $clock_pin slew_max_rise]]
  }
}
close $stream

report_clock_skew >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
