source $::env(TOP_FLOW_DIR)/plan.tcl

# PARTITION COLUMN
# One partition a row, each with its east edge on the east column.
for {set row 0} {$row < 8} {incr row} {
  set core [lindex $::plan(row_cores) $row]
  set name $::plan(part_inst,$core)
  place_macro -macro_name $name -location [list $::plan(part_x) $::plan(row_y,$row)] \
    -orientation $::plan(row_orient,$row) -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "Row %d: %s %s at %.3f %.3f" $row $name $::plan(row_orient,$row) $::plan(part_x) $::plan(row_y,$row)]
}

# PINS ON TRACK
# Count the partition pins that miss the top's tracks of their layer. A
# mirrored copy can keep only one horizontal layer on track.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  array unset missed
  array unset total
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    # Each signal pin of the abstract is one shape, so its box gives the centre.
    set pin_box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if { [$layer getDirection] == "VERTICAL" } {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set name [$layer getName]
    incr total($name)
    if { ($centre - $origin) % $step != 0 } {
      incr missed($name)
    }
  }
  set summary {}
  foreach name [lsort [array names total]] {
    set off [expr {[info exists missed($name)] ? $missed($name) : 0}]
    lappend summary "$name $off/$total($name)"
  }
  puts "Off-track pins of [$inst getName] ([$inst getOrient]): [join $summary {, }]"
}
