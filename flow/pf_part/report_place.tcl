# The flow places in functional mode; shift mode is timed from its own SDC,
# which travels with the netlist into the results folder.
set mode $::env(PART_REPORT_MODE)
set sdc_file 3_place.sdc
if { $mode != "func" } {
  set sdc_file pf_part_$mode.sdc
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb $sdc_file
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/part_place_$mode.rpt
set block [ord::get_db_block]

# GUARDS
# The layout stops here on an unconstrained endpoint, a port without a delay,
# a loop or an unclocked register, and on an illegal placement of a cell or
# a macro.
with_output_to_variable setup_text { check_setup -verbose }
set setup_faults [regexp -all -line -inline {^Warning: There (?:is|are) \d+ .*$} $setup_text]
if { [llength $setup_faults] > 0 } {
  utl::error FLW 941 "Constraint faults in $mode mode: [join $setup_faults {; }]"
}
check_placement -verbose

# A constraint whose names match nothing is only a warning when it is read,
# and the flow's own copy of the SDC drops it, so the mode's source file is
# read again here and every such warning stops the layout.
set source_sdc $sdc_file
if { $mode == "func" } {
  set source_sdc 1_2_yosys.sdc
}
with_output_to_variable sdc_text { read_sdc $::env(RESULTS_DIR)/$source_sdc }
set unmatched [regexp -all -line -inline \
  {^\[WARNING STA-(?:0349|0351|035[4-6]|0361|0363|0366|047[1-3])\].*$} $sdc_text]
if { [llength $unmatched] > 0 } {
  utl::error FLW 942 "Constraints that match nothing in $mode mode: [join $unmatched {; }]"
}

# SLACK AT EACH CORNER
set summary {}
foreach corner $::env(CORNERS) {
  lappend summary [format "$mode %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner]]
}

# Cell counts and region fill are the same in every mode.
if { $mode == "func" } {
  # CELLS
  set cells 0
  set flops 0
  set scan_flops 0
  set clock_gates 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if { [$master getType] == "CORE_WELLTAP" } {
      incr taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if { [string match SDF* $name] } { incr scan_flops }
    if { [string match ICG* $name] } { incr clock_gates }
    if { [$master isSequential] && ![string match ICG* $name] } { incr flops }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend summary [format "cells %d flops %d scan_flops %d clock_gates %d taps %d" \
    $cells $flops $scan_flops $clock_gates $taps]
  lappend summary [format "core_um %.3f x %.3f cell_area_um2 %.1f macro_area_um2 %.1f utilization_pct %.1f" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

  # REGION FILL
  # Cell area over row area in each part of the floorplan, to judge the room
  # left for hold buffers at the SRAM pins and for the ECO.
  source $::env(PART_FLOW_DIR)/plan.tcl
  set regions [list]
  for {set bank 0} {$bank < 4} {incr bank} {
    lassign $::plan(bank$bank,channel) low high
    lappend regions "channel$bank" $low $::plan(core_ly) $high $::plan(core_uy)
  }
  lappend regions victim_column [expr {$::plan(victim_x) + $::plan(victim_width)}] $::plan(core_ly) \
    $::plan(core_ux) [expr {$::plan(victim_y) + $::plan(victim_height)}]
  lappend regions east_logic $::plan(tag_row_ux) $::plan(core_ly) $::plan(core_ux) $::plan(core_uy)
  foreach {region lx ly ux uy} $regions {
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set overlap_x [expr {min([$box xMax] / double($dbu), $ux) - max([$box xMin] / double($dbu), $lx)}]
      set overlap_y [expr {min([$box yMax] / double($dbu), $uy) - max([$box yMin] / double($dbu), $ly)}]
      if { $overlap_x > 0 && $overlap_y > 0 } {
        set row_area [expr {$row_area + $overlap_x * $overlap_y}]
      }
    }
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isBlock] } { continue }
      lassign [$inst getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      if { $x >= $lx && $x < $ux && $y >= $ly && $y < $uy } {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
    if { $row_area > 0 } {
      lappend summary [format "region %s cell_area_um2 %.1f row_area_um2 %.1f fill_pct %.1f" \
        $region $area $row_area [expr {100.0 * $area / $row_area}]]
    }
  }
}

set channel [open $report w]
foreach line $summary {
  puts $channel "PLACED $line"
  puts "PLACED $line"
}
close $channel

# WORST PATHS AT THE SLOW CORNER
report_checks -path_delay max -scenes slow -format end -group_path_count 40 -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -scenes slow -violators -max_transition -max_capacitance -max_fanout >> $report

# The placed DEF feeds sign-off's early run and the pictures; the netlist,
# without taps, feeds the equivalence check of the placed design.
if { $mode == "func" } {
  write_def $::env(RESULTS_DIR)/3_place.def
  write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $::env(RESULTS_DIR)/3_place.v
}
