# STAGE SUMMARY
# Slack at each corner, cells, threshold and hold-buffer shares and the
# clock's worst pin slew, each line led by the stage and mode, followed in
# the report by the worst paths and the clock skew.
proc part_summary { stage mode report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%s %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $stage $mode $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }

  # CELLS
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_buffers 0
  set hold_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set type [$master getType]
    if { $type == "CORE_WELLTAP" } {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if { [string match CORE_SPACER* $type] || [string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if { [string match *_SL [$master getName]] } { incr slvt }
    if { [string match $::env(PART_HOLD_BUFFER_NAMES) [$inst getName]] } {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "%s cells %d cell_area_um2 %.1f utilization_pct %.1f slvt_pct %.1f hold_buffers %d hold_area_pct %.2f" \
    $stage $cells $cell_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    [expr {100.0 * $slvt / $cells}] $hold_buffers [expr {100.0 * $hold_area / $cell_area}]]

  # CLOCK PINS
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */clk]] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if { $slew > $worst_slew } {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  lappend lines [format "%s %s clock_pin_slew_max_ps %.1f at %s" $stage $mode $worst_slew $worst_pin]

  # SLEW
  # Sign-off reads slew on nets held by case analysis too, so the test
  # controls are freed for the count and then held as the mode holds them.
  set controls [get_ports {scan_en test_mode}]
  set held [expr {$mode == "shift" ? 1 : 0}]
  lappend lines [format "%s %s slew_violations %d" $stage $mode [sta::max_slew_violation_count]]
  unset_case_analysis $controls
  lappend lines [format "%s %s slew_violations_controls_free %d" $stage $mode [sta::max_slew_violation_count]]
  set_case_analysis $held $controls

  set channel [open $report w]
  foreach line $lines {
    puts $channel "SUMMARY $line"
    puts "SUMMARY $line"
  }
  close $channel

  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 20 -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -format end -group_path_count 20 -digits 1 >> $report
  }
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
  report_check_types -violators -max_transition -max_capacitance -max_fanout >> $report
}
