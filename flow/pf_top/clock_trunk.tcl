source $::env(TOP_FLOW_DIR)/plan.tcl

# CLOCK TRUNK
# The clock pin sits at mid-height of the west edge. A root buffer beside it
# feeds the west column's tap and a trunk along the middle channel, which
# ends at the east units' tap. Where the trunk passes the partitions' clock
# pins, a spine branches north and south on M7 with a station in every
# channel that a clock pin faces. Each station feeds its partition through a
# tap of its own, where the balance step adds delay later, and the spine's
# ends feed the strips' taps. The tree builder makes only the trees below
# the region taps and below the clock gates.
set dbu $::plan(dbu)
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set station_master [[ord::get_db] findMaster $::env(TOP_CLOCK_STATION_CELL)]
set tap_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TAP_CELL)]
if { $station_master == "NULL" || $tap_master == "NULL" } {
  utl::error FLW 861 "No clock trunk cells $::env(TOP_CLOCK_STATION_CELL) $::env(TOP_CLOCK_TAP_CELL)"
}

proc clock_cell { name master x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set x [plan_snap_down $x $::plan(site)]
  set y [plan_snap_down $y $::plan(row)]
  $inst setLocation [expr {round($x * $::plan(dbu))}] [expr {round($y * $::plan(dbu))}]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_cells $inst
  return $inst
}

# The driver's output gets a new net, which every load's input joins. A load
# is a cell of the trunk or a sink's clock pin.
proc clock_drive { driver loads } {
  set net [odb::dbNet_create [ord::get_db_block] "[$driver getName]_out"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if { [string match "*dbInst*" $load] } {
      [$load findITerm A] connect $net
    } else {
      $load connect $net
    }
  }
  lappend ::clock_trunk_nets $net
  return $net
}
set ::clock_trunk_cells {}
set ::clock_trunk_nets {}

# SINKS BY REGION
# Sinks come from the groups of the placement. The few free flops (reset
# distribution registers) go to the region that they stand in.
set north_edge [expr {$::plan(row_y,0) + $::plan(part_h)}]
set south_edge $::plan(row_y,7)
set middle_x [expr {($::plan(part_x) + $::plan(part_ux)) / 2.0}]
foreach region {west east north south} {
  set sinks($region) {}
  set sum_x($region) 0.0
  set sum_y($region) 0.0
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set partition_pin([$inst getName]) $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set x [plan_um $x]
  set y [plan_um $y]
  set group [$inst getGroup]
  set group [expr {$group == "NULL" ? "" : [$group getName]}]
  if { [regexp {^probe([0-7])$} $group -> core] } {
    set region [expr {$core < 4 ? "north" : "south"}]
  } elseif { $group == "west" } {
    set region west
  } elseif { $group == "east" || [string match slice* $group] } {
    set region east
  } elseif { $y > $north_edge } {
    set region north
  } elseif { $y < $south_edge } {
    set region south
  } else {
    set region [expr {$x < $middle_x ? "west" : "east"}]
  }
  lappend sinks($region) $iterm
  set sum_x($region) [expr {$sum_x($region) + $x}]
  set sum_y($region) [expr {$sum_y($region) + $y}]
}
if { [array size partition_pin] != 8 } {
  utl::error FLW 862 "Expected 8 partition clock pins on clk, found [array size partition_pin]"
}
foreach region {west east north south} {
  if { [llength $sinks($region)] == 0 } {
    utl::error FLW 863 "No clock sinks in the $region region"
  }
  set tap_x($region) [expr {$sum_x($region) / [llength $sinks($region)]}]
  set tap_y($region) [expr {$sum_y($region) / [llength $sinks($region)]}]
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# TRUNK
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_y [plan_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set lane_x [expr {$::plan(margin) + $::env(TOP_PORT_LANE)}]
set middle_y [expr {($::plan(row_y,3) + $::plan(row_y,4) + $::plan(part_h)) / 2.0}]
set spine_box [$partition_pin($::plan(part_inst,3)) getBBox]
set spine_x [plan_um [expr {([$spine_box xMin] + [$spine_box xMax]) / 2}]]

set root [clock_cell clock_root $station_master $lane_x $pin_y]
[$root findITerm A] connect $clock_net
set region_tap(west) [clock_cell clock_tap_west $tap_master $tap_x(west) $tap_y(west)]
set region_tap(east) [clock_cell clock_tap_east $tap_master $tap_x(east) $tap_y(east)]
set trunk_west [clock_cell clock_trunk_west $station_master [expr {$spine_x / 2.0}] $middle_y]
set junction [clock_cell clock_trunk_junction $station_master $spine_x $middle_y]
set trunk_east [clock_cell clock_trunk_east $station_master [expr {($spine_x + $tap_x(east)) / 2.0}] $middle_y]
clock_drive $root [list $region_tap(west) $trunk_west]
clock_drive $trunk_west [list $junction]
clock_drive $trunk_east [list $region_tap(east)]

# SPINE
# A partition's clock pin is on its north edge, or on its south edge when it
# is mirrored. A station stands in the channel (or strip) that the pin
# faces, a partition tap beside it.
proc partition_tap_y { row } {
  if { $::plan(row_orient,$row) == "R0" } {
    if { $row == 0 } {
      return [expr {$::plan(row_y,0) + $::plan(part_h) + 2.0}]
    }
    set above [expr {$row - 1}]
    return [expr {($::plan(row_y,$above) + $::plan(row_y,$row) + $::plan(part_h)) / 2.0}]
  }
  if { $row == 7 } {
    return [expr {$::plan(row_y,7) - 4.0}]
  }
  set below [expr {$row + 1}]
  return [expr {($::plan(row_y,$row) + $::plan(row_y,$below) + $::plan(part_h)) / 2.0}]
}

set junction_loads [list $trunk_east]
foreach {side rows region} {north {3 2 1 0} north south {4 5 6 7} south} {
  set stations {}
  set taps {}
  foreach row $rows {
    set core [lindex $::plan(row_cores) $row]
    set y [partition_tap_y $row]
    lappend stations [clock_cell clock_spine_${side}_$row $station_master $spine_x $y]
    set tap [clock_cell clock_tap_part$core $station_master [expr {$spine_x + 2.0}] $y]
    clock_drive $tap [list $partition_pin($::plan(part_inst,$core))]
    lappend taps $tap
  }
  set region_tap($region) [clock_cell clock_tap_$region $tap_master $tap_x($region) $tap_y($region)]
  lappend junction_loads [lindex $stations 0]
  foreach station $stations tap $taps next [concat [lrange $stations 1 end] [list $region_tap($region)]] {
    clock_drive $station [list $tap $next]
  }
}
clock_drive $junction $junction_loads

# REGION TAPS
foreach region {west east north south} {
  set net [clock_drive $region_tap($region) $sinks($region)]
  set ::clock_trunk_nets [lsearch -all -inline -not -exact $::clock_trunk_nets $net]
  puts [format "Clock tap %-5s at %7.2f %7.2f um: %d sinks" $region $tap_x($region) $tap_y($region) [llength $sinks($region)]]
}

# The tree builder leaves a dont_touch net alone, so it builds below the
# region taps and the clock gates and keeps the trunk as drawn.
set_dont_touch [get_nets [lmap net $::clock_trunk_nets { $net getName }]]
set_dont_touch [get_cells [lmap inst $::clock_trunk_cells { $inst getName }]]
puts "Clock trunk: [llength $::clock_trunk_cells] cells, spine at x $spine_x um, trunk at y $middle_y um"
