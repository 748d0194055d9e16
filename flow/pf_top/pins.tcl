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
# over the partitions. Slice pins take the middle share of the east edge,
# because the arbiter and the crossbar, which every slice reaches in one
# cycle, stand at mid-height. The west pins are centred on the die, which
# puts the clock pin near the middle of the column.
set group_gap 2.0
set east_half [expr {$::plan(die_h) * $::env(TOP_EAST_PIN_SHARE) / 2.0}]
set spans [dict create \
  N [list $::plan(part_x) $::plan(part_ux)] \
  S [list $::plan(part_x) $::plan(part_ux)] \
  E [list [expr {$::plan(die_h) / 2.0 - $east_half}] [expr {$::plan(die_h) / 2.0 + $east_half}]]]
set layers [dict create N {M5} S {M5} E {M4 M6} W {M4}]
set ::plan(pin_depth) 0.192
set west_pitch 1.0

# Track of a layer nearest to a place, skipping tracks already taken.
proc free_track { layer_name value } {
  global taken
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $::plan(dbu) - $origin) / double($step))}]
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach candidate [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      if { $candidate >= 0 && $candidate < $count && ![info exists taken($layer_name,$candidate)] } {
        set taken($layer_name,$candidate) 1
        return [expr {($origin + $candidate * $step) / double($::plan(dbu))}]
      }
    }
  }
  utl::error FLW 812 "No free $layer_name track for a pin near $value um"
}

proc put_pin { edge pin layer along } {
  set depth $::plan(pin_depth)
  switch $edge {
    N { set location [list $along [expr {$::plan(die_h) - $depth / 2.0}]] }
    S { set location [list $along [expr {$depth / 2.0}]] }
    E { set location [list [expr {$::plan(die_w) - $depth / 2.0}] $along] }
    W { set location [list [expr {$depth / 2.0}] $along] }
  }
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $::plan(dbu)}]
  if { $edge == "N" || $edge == "S" } {
    set size [list $width $depth]
  } else {
    set size [list $depth $width]
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
}

# Height at which a partition pin will stand once its row is placed.
proc partition_pin_y { core mterm_name } {
  set master [[ord::get_db] findMaster $::plan(part_master)]
  set mterm [$master findMTerm $mterm_name]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set local [expr {([$box yMin] + [$box yMax]) / 2.0 / $::plan(dbu)}]
  set row [lsearch -exact $::plan(row_cores) $core]
  if { $::plan(row_orient,$row) == "MX" } {
    set local [expr {$::plan(part_h) - $local}]
  }
  return [expr {$::plan(row_y,$row) + $local}]
}

# PARTITION SCAN PINS
# Groups named after a partition hold its scan chains. Their pins stand
# beside the partition pins that they feed, because the scan ports carry the
# core ports' budget and a wire along the west column would not meet it.
set west_free {}
foreach entry [dict get $edge_pins W] {
  lassign $entry group pin
  if { ![regexp {^u_part(\d+)$} $group -> core] } {
    lappend west_free $entry
    continue
  }
  set net [[$block findBTerm $pin] getNet]
  set partition_pin ""
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getName] == $::plan(part_inst,$core) } {
      set partition_pin [[$iterm getMTerm] getName]
    }
  }
  if { $partition_pin == "" } {
    utl::error FLW 813 "Port $pin does not reach $::plan(part_inst,$core)"
  }
  put_pin W $pin M4 [free_track M4 [partition_pin_y $core $partition_pin]]
}
dict set edge_pins W $west_free
set west_half [expr {[llength $west_free] * $west_pitch / 2.0}]
dict set spans W [list [expr {$::plan(die_h) / 2.0 - $west_half}] [expr {$::plan(die_h) / 2.0 + $west_half}]]

# EDGES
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
    put_pin $edge $pin $layer [free_track $layer [expr {$position + $pitch / 2.0}]]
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
