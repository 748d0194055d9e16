source $::env(TOP_FLOW_DIR)/plan.tcl

# PORT BUFFERS
# Each port buffer stands at its pin, inside the port lane. The placer
# leaves the buffer of a port that feeds a partition anywhere along the wire,
# because a two-pin chain has no pull.
set dbu $::plan(dbu)
set inset [expr {round(($::plan(margin) + 0.5) * $dbu)}]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, $x))}]
  set y [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "Port buffers: $moved placed at their pins"

# FEEDTHROUGH REPEATERS
# A core's wires cross the partitions nearer its edge on M7 and jog in the
# channel above (or below) their own partition. One repeater stands in every
# channel that such a wire reaches, under the far end's x, so that no M7 run
# is longer than a partition's height. Each run between channels is kept to
# M7, and runs and repeaters are dont_touch: repair would otherwise split a
# run by its wire length and have its buffers legalized off the partitions
# into the east column, a detour of two partition widths' worth of delay.
set repeater [[ord::get_db] findMaster $::env(TOP_REPEATER_CELL)]
if { $repeater == "NULL" } {
  utl::error FLW 851 "No repeater cell $::env(TOP_REPEATER_CELL)"
}
lassign $::env(TOP_REPEATER_PINS) repeater_in repeater_out

proc channel_y { row } {
  # Centre of the channel below partition row $row.
  set next [expr {$row + 1}]
  return [expr {($::plan(row_y,$row) + $::plan(row_y,$next) + $::plan(part_h)) / 2.0}]
}

set inserted 0
set skipped {}
set crossing_nets {}
for {set row 0} {$row < 8} {incr row} {
  set core [lindex $::plan(row_cores) $row]
  set part [$block findInst $::plan(part_inst,$core)]
  # Channels between the core's edge and the partition, far end first.
  if { $row < 4 } {
    set channels {}
    for {set above 0} {$above < $row} {incr above} {
      lappend channels [channel_y $above]
    }
  } else {
    # A mirrored partition takes its pins from the channel below it, an
    # unmirrored one from the channel above it.
    set last [expr {$::plan(row_orient,$row) == "MX" ? $row : $row - 1}]
    set channels {}
    for {set below 6} {$below >= $last} {incr below -1} {
      lappend channels [channel_y $below]
    }
  }
  if { [llength $channels] == 0 } {
    continue
  }
  foreach iterm [$part getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(vic|fill|probe)_} $pin] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    # The far end is the one driver of a partition input, or every load of a
    # partition output, which then lie together in the strip.
    set others {}
    foreach other [$net getITerms] {
      if { $other != $iterm } {
        lappend others $other
      }
    }
    set into_partition [expr {[[$iterm getMTerm] getIoType] == "INPUT"}]
    if { [llength $others] == 0 || ($into_partition && [llength $others] != 1) || [llength [$net getBTerms]] != 0 } {
      lappend skipped "[$part getName]/$pin"
      continue
    }
    set far [lindex $others 0]
    lassign [[$far getInst] getLocation] far_x far_y

    # The channels lead towards the core's edge. A far end on the other side
    # of the partition's outer edge, such as the probe logic in the middle
    # channel, is reached without them; chained, probe_inflight of u_part7
    # ran 306 um back from the lowest channel and broke the slew limit
    # (top_route_04).
    set far_um [expr {double($far_y) / $dbu}]
    set part_low $::plan(row_y,$row)
    set part_high [expr {$part_low + $::plan(part_h)}]
    if { ($row < 4 && $far_um < $part_high) || ($row >= 4 && $far_um > $part_low) } {
      lappend skipped "[$part getName]/$pin"
      continue
    }

    # Chain from the far end towards the partition.
    set chain {}
    set index 0
    foreach y $channels {
      set name [string map {[ _ ] {}} "feed_[$part getName]_${pin}_$index"]
      set inst [odb::dbInst_create $block $repeater $name]
      $inst setLocation $far_x [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend chain $inst
      incr index
    }
    # The run from the far end to the first channel crosses partitions like
    # the links between channels, and the last net is the jog to the pin.
    if { $into_partition } {
      # far driver -> chain -> partition pin
      $iterm disconnect
      [[lindex $chain 0] findITerm $repeater_in] connect $net
      set previous [lindex $chain 0]
      foreach inst [lrange $chain 1 end] {
        set link [odb::dbNet_create $block "[$previous getName]_out"]
        [$previous findITerm $repeater_out] connect $link
        [$inst findITerm $repeater_in] connect $link
        lappend crossing_nets $link
        set previous $inst
      }
      set last [odb::dbNet_create $block "[$previous getName]_out"]
      [$previous findITerm $repeater_out] connect $last
      $iterm connect $last
      lappend crossing_nets $net
    } else {
      # partition pin -> chain (reversed) -> far loads
      foreach other $others {
        $other disconnect
      }
      set reversed [lreverse $chain]
      [[lindex $reversed 0] findITerm $repeater_in] connect $net
      set previous [lindex $reversed 0]
      foreach inst [lrange $reversed 1 end] {
        set link [odb::dbNet_create $block "[$previous getName]_out"]
        [$previous findITerm $repeater_out] connect $link
        [$inst findITerm $repeater_in] connect $link
        lappend crossing_nets $link
        set previous $inst
      }
      set last [odb::dbNet_create $block "[$previous getName]_out"]
      [$previous findITerm $repeater_out] connect $last
      foreach other $others {
        $other connect $last
      }
      lappend crossing_nets $last
    }
    incr inserted [llength $chain]
  }
}
puts "Feedthrough repeaters: $inserted inserted, [llength $skipped] nets skipped [lrange $skipped 0 4]"
if { [llength $crossing_nets] > 0 } {
  set crossing [get_nets [lmap net $crossing_nets {$net getName}]]
  if { [env_var_exists_and_non_empty TOP_FEED_LAYER_TCL] } {
    source $::env(TOP_FEED_LAYER_TCL)
  }
  set_dont_touch $crossing
  set_dont_touch [get_cells feed_*]
}
