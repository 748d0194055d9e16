# SUPPLY VIAS AT THE SRAM PIN EDGES
# The SRAMs' M4 supply bars end 24 nm inside the pin squares at the pin
# edge. A core strap that crosses the macro there drops a V4 onto the bar
# end, and its M4 landing comes 39 nm from the signal wire that the router
# lays on the pin (M4.S.2 wants 40). Such vias are removed, and the bar
# keeps its vias under the other straps, 2.7 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_clear [expr {round(0.2 * $dbu)}]

set edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  # Pins stand on the master's west edge, east after a mirror in x.
  if { $orient == "MY" || $orient == "R180" } {
    set pin_x [$box xMax]
  } else {
    set pin_x [$box xMin]
  }
  lappend edges [list [$inst getName] $pin_x [$box yMin] [$box yMax]]
}

set removed [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via == "NULL" || $via == "" } {
        set via [$sbox getTechVia]
      }
      if { [[$via getBottomLayer] getName] != "M4" } {
        continue
      }
      set box [$sbox getBox]
      foreach edge $edges {
        lassign $edge name pin_x y0 y1
        if { [$box yMin] < $y0 || [$box yMax] > $y1 } {
          continue
        }
        if { [$box xMax] > $pin_x - $keep_clear && [$box xMin] < $pin_x + $keep_clear } {
          odb::dbSBox_destroy $sbox
          dict incr removed $name
          break
        }
      }
    }
  }
}
dict for {name count} $removed {
  puts "PDN removed $count V4 supply vias within 0.2 um of the pin edge of $name"
}
