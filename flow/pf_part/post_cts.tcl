source $::env(PART_FLOW_DIR)/summary.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER TREE
# Walk the ungated part of the tree from the clock port and note each net
# that reaches register clock pins, with the buffer that drives it and the
# net that feeds that buffer. The tree is built of buffers alone, so every
# net on the way carries the clock upright.
set root [$block findNet [lindex $::part_sram_clocks 0 1]]
set queue [list $root]
set leaves {}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set reaches_registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if { [string match BUF* $name] } {
      set out [[[$iterm getInst] findITerm Y] getNet]
      if { $out != "NULL" } { lappend queue $out }
    } elseif { [string match *INV* $name] } {
      utl::error FLW 953 "Inverter [[$iterm getInst] getName] in the clock tree"
    } elseif { [$master isSequential] && ![string match ICG* $name] } {
      set reaches_registers 1
    }
  }
  set driver [$net getFirstOutput]
  if { $reaches_registers && $driver != "NULL" } {
    set buffer [$driver getInst]
    lappend leaves [list $buffer [[$buffer findITerm A] getNet]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 954 "No buffered leaf of the register tree under [$root getName]"
}

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own beside its clock pin, so that its
# edge comes with the registers around it. The buffer is the strongest cell
# of the tree, because a leaf's own cell drove the macro's 25 fF clock pin at
# 84 ps, over the 80 ps clock limit. First, for each SRAM, the nearest leaf
# buffer of the register tree and the net that feeds it.
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set srams {}
foreach entry $::part_sram_clocks {
  set macro [$block findInst [lindex $entry 0]]
  set clock_pin [$macro findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_buffer feed_net

  # Beside the pin, on the channel side of the macro and clear of its halo.
  set macro_box [$macro getBBox]
  set halo [expr {round(1.2 * $dbu)}]
  if { $pin_x - [$macro_box xMin] > [$macro_box xMax] - $pin_x } {
    set x [expr {[$macro_box xMax] + $halo}]
  } else {
    set x [expr {[$macro_box xMin] - $halo - [$master getWidth]}]
  }
  lappend srams [list $macro $clock_pin $feed_net $x $pin_y]
  utl::info FLW 955 [format "SRAM %s: clock beside %s, %.1f um from leaf %s" [$macro getName] \
    [$feed_net getName] [expr {double($best_distance) / $dbu}] [$leaf_buffer getName]]
}

# SRAM FEEDS
# The SRAM buffers do not load the leaves' feed nets: those nets keep the
# load that the tree builder sized them for, within its slew target. The
# SRAMs that share a feed net are grouped along the row, at most
# PART_SRAM_FEED_SPAN um apart, and each group hangs on a feed buffer of its
# own: a copy of the cell that drives the feed net, driven from that cell's
# own input and placed amid the group. An SRAM's edge so passes as many
# stages as a register's.
set span [expr {round($::env(PART_SRAM_FEED_SPAN) * $dbu)}]
set by_feed [dict create]
foreach sram $srams {
  dict lappend by_feed [[lindex $sram 2] getName] $sram
}
set index 0
set group_index 0
dict for {feed_name members} $by_feed {
  set feed_net [$block findNet $feed_name]
  set feed_driver [[$feed_net getFirstOutput] getInst]
  set feed_input [[$feed_driver findITerm A] getNet]
  set groups {}
  set group {}
  foreach sram [lsort -integer -index 3 $members] {
    if { [llength $group] > 0 && [lindex $sram 3] - [lindex $group 0 3] > $span } {
      lappend groups $group
      set group {}
    }
    lappend group $sram
  }
  lappend groups $group
  foreach group $groups {
    set feed [odb::dbInst_create $block [$feed_driver getMaster] "sram_clock_feed_$group_index"]
    # A net and a cell of the same name would share one entry of the
    # parasitics' name map.
    set feed_out [odb::dbNet_create $block "sram_feed_$group_index"]
    $feed_out setSigType CLOCK
    [$feed findITerm A] connect $feed_input
    [$feed findITerm Y] connect $feed_out
    set sum_x 0
    set sum_y 0
    foreach sram $group {
      lassign $sram macro clock_pin - x y
      set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
      set net [odb::dbNet_create $block "sram_clock_$index"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed_out
      [$buffer findITerm Y] connect $net
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr index
    }
    # By the group, a third of the way from it to the feed net's driver.
    lassign [$feed_driver getLocation] driver_x driver_y
    set mean_x [expr {$sum_x / [llength $group]}]
    set mean_y [expr {$sum_y / [llength $group]}]
    $feed setLocation [expr {round($mean_x + ($driver_x - $mean_x) / 3.0)}] \
      [expr {round($mean_y + ($driver_y - $mean_y) / 3.0)}]
    $feed setPlacementStatus PLACED
    utl::info FLW 956 [format "SRAM feed %s: %d SRAMs, from %s beside %s" [$feed getName] \
      [llength $group] [$feed_input getName] [$feed_driver getName]]
    incr group_index
  }
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC can find only
# once the tree is built, so it is read again before timing repair.
set ::clock_tree_built 1
source $::env(PART_SDC)

# B0 ROOM
# The repairs from here on work to the B0 change's 120 ps data transition,
# 40 ps inside the specification's limit, so that its ECO finds few nets to
# mend. Hold repair then uses the slow-edged delay cells only where their
# edge stays inside it. The limit travels with the flow's SDC to the later
# stages; the routed reports and the views read the mode's own constraints.
set_max_transition 120 [current_design]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

part_summary CTS func $::env(REPORTS_DIR)/part_cts_func.rpt
