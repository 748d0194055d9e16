# GROUP MEMBERSHIP OF NEW CELLS
# Regions act as fences, and buffers that repair adds join no group, so they
# would be pushed out of the unit that they serve. A free cell near a region
# joins its group when every placed neighbour on its nets (cells of a group,
# partition pins and ports near a region) belongs to that one group. Passes
# repeat so that chains of buffers join from their ends inwards. A cell
# farther out is a repeater on a long wire and stays where repair put it. Nets wider than the fanout
# bound (clock, reset, scan enable) decide nothing. Feedthrough repeaters
# keep their channel places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(2.0 * $dbu)}]
set pull [expr {round(10.0 * $dbu)}]
set fanout_bound 32

set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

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

set joined_total 0
for {set pass 0} {$pass < 12} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] != "NULL" } {
      continue
    }
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || [string match feed_* [$inst getName]] } {
      continue
    }
    set near [region_at $region_boxes {*}[box_centre [$inst getBBox]] $pull]
    if { $near == "none" } {
      continue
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
        lappend found [region_at $region_boxes {*}[box_centre [[lindex [$bterm getBPins] 0] getBBox]] $reach]
      }
    }
    set found [lsort -unique $found]
    if { [llength $found] == 1 && $found == $near } {
      [$block findGroup $found] addInst $inst
      incr joined
    }
  }
  incr joined_total $joined
  if { $joined == 0 } {
    break
  }
}
puts "Group membership: $joined_total new cells joined their unit's group in $pass passes"
