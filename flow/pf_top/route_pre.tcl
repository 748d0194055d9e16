# ROUTING CAPACITY
# The cells' pins crowd M2 and M3, so more of their tracks are held back
# than of the long-haul layers above. The reserved M7 tracks are routing
# obstructions from the floorplan on, so both routers keep off them without
# a rule here.
foreach {layers share} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}
set_routing_layers -signal M2-M7 -clock M4-M7

# TRACKS THROUGH OFF-TRACK PARTITION PINS
# A mirrored partition can keep only one of M4 and M6 on the top's tracks,
# and plan.tcl keeps M6, so the 180 M4 pins of each mirrored copy lie 8 nm
# off the M4 grid and the pin check finds no way into them. Each such pin
# gets a track of its own through its centre.
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if { [$layer getDirection] != "HORIZONTAL" } {
      continue
    }
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if { ($centre - $origin) % $step != 0 } {
      $grid addGridPatternY $centre 1 $step
      incr added
    }
  }
}
puts "Pin tracks: $added partition pins off their layer's grid got a track"
