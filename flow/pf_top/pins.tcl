source $::env(TOP_FLOW_DIR)/plan.tcl

# PIN LIST
# Lines of edge, group and pin, in the order in which bus bits ascend along
# the edge: west to east on N and S, south to north on E and W.
set pin_file [open $::env(TOP_PIN_ORDER)]
set edge_pins [dict create N {} S {} E {} W {}]
while { [gets $pin_file line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] == "" } {
    continue
  }
  lassign $line edge group pin
  dict lappend edge_pins $edge [list $group $pin]
}
close $pin_file

# SPANS AND LAYERS
# Core pins stay over the partition column, so that their wires drop straight
# over the partitions. Slice pins use the whole east edge. The west pins are
# centred on the die, which puts the clock pin near the middle of the column.
set margin $::plan(margin)
set group_gap 2.0
set spans [dict create \
  N [list $::plan(part_x) $::plan(part_ux)] \
  S [list $::plan(part_x) $::plan(part_ux)] \
  E [list [expr {$margin + 1.0}] [expr {$::plan(die_h) - $margin - 1.0}]]]
set west_count [llength [dict get $edge_pins W]]
set west_pitch 2.0
set west_half [expr {$west_count * $west_pitch / 2.0}]
dict set spans W [list [expr {$::plan(die_h) / 2.0 - $west_half}] [expr {$::plan(die_h) / 2.0 + $west_half}]]
set layers [dict create N {M5} S {M5} E {M4 M6} W {M4}]
set pin_depth 0.192

proc track_snap { layer_name value } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu $::plan(dbu)
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# PLACEMENT
# Groups share their edge's span in proportion to their pins, with a gap
# between groups, and the pins of a group are spread evenly over its share.
dict for {edge pins} [dict get $edge_pins] {
  lassign [dict get $spans $edge] low high
  set groups {}
  foreach entry $pins {
    set group [lindex $entry 0]
    if { [lsearch -exact $groups $group] < 0 } {
      lappend groups $group
    }
  }
  set usable [expr {$high - $low - $group_gap * ([llength $groups] - 1)}]
  set pitch [expr {$usable / double([llength $pins])}]
  set edge_layers [dict get $layers $edge]
  set position $low
  set previous_group ""
  set index 0
  foreach entry $pins {
    lassign $entry group pin
    if { $previous_group != "" && $group != $previous_group } {
      set position [expr {$position + $group_gap}]
    }
    set previous_group $group
    set layer [lindex $edge_layers [expr {$index % [llength $edge_layers]}]]
    set along [track_snap $layer [expr {$position + $pitch / 2.0}]]
    switch $edge {
      N { set location [list $along [expr {$::plan(die_h) - $pin_depth / 2.0}]] }
      S { set location [list $along [expr {$pin_depth / 2.0}]] }
      E { set location [list [expr {$::plan(die_w) - $pin_depth / 2.0}] $along] }
      W { set location [list [expr {$pin_depth / 2.0}] $along] }
    }
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $::plan(dbu)}]
    if { $edge == "N" || $edge == "S" } {
      set size [list $width $pin_depth]
    } else {
      set size [list $pin_depth $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
    incr index
  }
  puts [format "Edge %s: %d pins in %d groups, %.3f um apart, from %.2f to %.2f um" \
    $edge [llength $pins] [llength $groups] $pitch $low $high]
}

# CHECK
# Every port must have been placed from the list.
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 811 "[llength $unplaced] ports are not in the pin list: [lrange $unplaced 0 9]"
}
