# GROUP MEMBERSHIP BY CONNECTION
# Regions act as fences, and neither the flattened netlist's logic cells nor
# the buffers that repair adds carry their unit's name, so they would be
# pushed out of the unit that they serve. A free cell joins a group when
# every neighbour on its nets (cells of a group, partition pins and ports
# near a region) belongs to that one group. Passes repeat so that cones and
# chains join from their ends inwards. After placement only cells within the
# pull distance of the region join: a cell farther out is a repeater on a
# long wire and stays where repair put it. Nets wider than the fanout bound
# (clock, reset, scan enable) decide nothing, and feedthrough repeaters keep
# their channel places.

proc region_at { boxes x y margin } {
  foreach entry $boxes {
    lassign $entry name lx ly ux uy
    if { $x >= $lx - $margin && $x <= $ux + $margin && $y >= $ly - $margin && $y <= $uy + $margin } {
      return $name
    }
  }
  return none
}

proc box_centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A negative pull lets cells join wherever they stand, before placement.
# Hints are boxes (name and corners in database units) that stand for
# regions whose boxes are not drawn yet, for ports and partition pins.
proc join_groups { pull_um { hints {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(2.0 * $dbu)}]
  set port_reach [expr {round(($::env(TOP_CORE_MARGIN) + $::env(TOP_PORT_LANE) + 1.0) * $dbu)}]
  set fanout_bound 32
  set region_boxes $hints
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set joined_total 0
  for {set pass 1} {$pass <= 40} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" } {
        continue
      }
      set master [$inst getMaster]
      if { [$master getType] != "CORE" || [string match feed_* [$inst getName]] } {
        continue
      }
      set near any
      if { $pull_um >= 0 } {
        set near [region_at $region_boxes {*}[box_centre [$inst getBBox]] [expr {round($pull_um * $dbu)}]]
        if { $near == "none" } {
          continue
        }
      }
      set found {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
          continue
        }
        set other_iterms [$net getITerms]
        if { [llength $other_iterms] > $fanout_bound } {
          continue
        }
        foreach other $other_iterms {
          set neighbour [$other getInst]
          if { $neighbour == $inst } {
            continue
          }
          set group [$neighbour getGroup]
          if { $group != "NULL" } {
            lappend found [$group getName]
          } elseif { [[$neighbour getMaster] getType] == "BLOCK" } {
            lappend found [region_at $region_boxes {*}[box_centre [$other getBBox]] $reach]
          }
        }
        foreach bterm [$net getBTerms] {
          lappend found [region_at $region_boxes {*}[box_centre [[lindex [$bterm getBPins] 0] getBBox]] $port_reach]
        }
      }
      set found [lsort -unique $found]
      if { [llength $found] == 1 && $found != "none" && ($near == "any" || $found == $near) } {
        [$block findGroup $found] addInst $inst
        incr joined
      }
    }
    incr joined_total $joined
    if { $joined == 0 } {
      break
    }
  }
  puts "Group membership: $joined_total free cells joined a group in $pass passes"
}
