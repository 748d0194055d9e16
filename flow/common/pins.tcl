# PIN PLACEMENT PROCEDURES
# Ports are placed one by one on routing tracks along a stretch of a die
# edge, in the order given, evenly spread and clear of supply straps.

# Port names matching each pattern, patterns in the order given, bus bits
# ascending within a pattern. A pattern without a star is a whole name.
proc ports_in_order { patterns } {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } { continue }
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if { [string first * $pattern] >= 0 } {
        set hit [string match $pattern $name]
      } else {
        set hit [expr {$pattern eq $name}]
      }
      if { $hit && [lsearch -exact $ordered $name] < 0 } {
        lappend matched $name
      }
    }
    if { [llength $matched] == 0 } {
      utl::error FLW 911 "Pin pattern $pattern matches no port"
    }
    lappend ordered {*}[lsort -dictionary $matched]
  }
  return $ordered
}

# Track coordinates of a layer across its preferred direction, in microns.
proc layer_tracks { layer_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set tracks {}
  foreach coord $coords {
    lappend tracks [expr {double($coord) / $dbu}]
  }
  return $tracks
}

# Intervals {low high} of a layer's supply straps across the edge, from the
# strap settings; pins keep a track's width clear of them.
proc strap_intervals { origin offset width spacing pitch extent } {
  set intervals {}
  for {set base [expr {$origin + $offset}]} {$base < $extent} {set base [expr {$base + $pitch}]} {
    lappend intervals [list $base [expr {$base + $width}]]
    set second [expr {$base + $width + $spacing}]
    lappend intervals [list $second [expr {$second + $width}]]
  }
  return $intervals
}

proc clear_of { coord intervals keepout } {
  foreach interval $intervals {
    lassign $interval low high
    if { $coord > $low - $keepout && $coord < $high + $keepout } {
      return 0
    }
  }
  return 1
}

# Places ports along edge (north, south, east or west) between from and to
# (microns along the edge), cycling through layers. blocked is a dict of
# layer to strap intervals.
proc place_edge_pins { ports edge layers from to {blocked {}} } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  if { $count == 0 } { return }

  set free [dict create]
  foreach layer $layers {
    set intervals {}
    if { [dict exists $blocked $layer] } { set intervals [dict get $blocked $layer] }
    set candidates {}
    foreach track [layer_tracks $layer] {
      if { $track > $from && $track < $to && [clear_of $track $intervals 0.1] } {
        lappend candidates $track
      }
    }
    dict set free $layer $candidates
  }

  # Each pin takes the free track nearest its even share of the stretch that
  # lies beyond the pin before it, so bus bits stay in order across layers.
  set step [expr {($to - $from) / $count}]
  set index 0
  set last $from
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set goal [expr {$from + ($index + 0.5) * $step}]
    set candidates [dict get $free $layer]
    set best -1
    set best_distance 1e9
    set position 0
    foreach track $candidates {
      set distance [expr {abs($track - $goal)}]
      if { $track > $last && $distance < $best_distance } {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    if { $best < 0 } {
      utl::error FLW 912 "No free $layer track left for $port on the $edge edge"
    }
    set along [lindex $candidates $best]
    set last $along
    dict set free $layer [lreplace $candidates $best $best]

    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
