# CLOCK BALANCE
# Every region of the top's own registers should see the clock at the same
# mean time, and each partition's clock pin earlier by the partition's own
# insertion delay, so that the partition's registers line up with the top's.
# Late regions set the aim, and the others get a chain of small buffers in
# front of their tap. Times are the slow corner's, since the views' insertion
# delays are read from the slow Liberty and setup is closed there.
set block [ord::get_db_block]
set ::pad_master [[ord::get_db] findMaster $::env(TOP_CLOCK_PAD_CELL)]
set ::pad_step 0.216

# Insertion delay of the partition from the max_clock_tree_path arc of its
# clock pin, in the library's time unit (ps), read at the pin's slew.
proc partition_insertion { lib_file slew } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if { ![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)} $text -> template values] } {
    utl::error FLW 871 "No max_clock_tree_path arc in $lib_file"
  }
  set values [split $values ,]
  if { $template == "scalar" } {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if { ![regexp $pattern $text -> index] } {
    utl::error FLW 873 "No index of table $template in $lib_file"
  }
  set index [split $index ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if { $slew <= [lindex $index $i] || $i == [llength $index] - 1 } {
      break
    }
  }
  set low [lindex $index [expr {$i - 1}]]
  set high [lindex $index $i]
  set share [expr {double($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

proc clock_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

source $::env(TOP_FLOW_DIR)/clock_sinks.tcl

proc region_arrival { tap } {
  set pins [clock_sinks_behind $tap]
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
}

# One more small buffer between the tap and its driver.
proc pad_tap { tap } {
  set input [$tap findITerm A]
  set net [$input getNet]
  set index [incr ::pad_count([$tap getName])]
  set pad [odb::dbInst_create [ord::get_db_block] $::pad_master "[$tap getName]_pad$index"]
  lassign [$tap getLocation] x y
  $pad setLocation [expr {$x - round($index * $::pad_step * [[ord::get_db_block] getDbUnitsPerMicron])}] $y
  $pad setPlacementStatus PLACED
  set link [odb::dbNet_create [ord::get_db_block] "[$pad getName]_out"]
  $link setSigType CLOCK
  unset_dont_touch [get_nets [$net getName]]
  unset_dont_touch [get_cells [$tap getName]]
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $link
  $input connect $link
  set_dont_touch [get_nets [list [$net getName] [$link getName]]]
  set_dont_touch [get_cells [list [$pad getName] [$tap getName]]]
}

# Pads are added one at a time until the tap comes within half a pad of
# its aim, because a pad's delay depends on the wire that it ends up with.
proc pad_to { tap aim measure } {
  set added 0
  while { 1 } {
    estimate_parasitics -placement
    set now [eval $measure]
    if { $aim - $now < $::pad_half || $added >= 60 } {
      return [list $added $now]
    }
    pad_tap $tap
    incr added
  }
}

# AIMS
estimate_parasitics -placement
set part_delay [partition_insertion $::env(PART_LIB) [get_property [get_pins u_part0/clk] slew_max_rise]]
set ::pad_half 10.0
foreach region {west east north south} {
  set balance_tap($region) [$block findInst clock_tap_$region]
  set mean($region) [region_arrival $balance_tap($region)]
}
set aim [tcl::mathfunc::max {*}[lmap region {west east north south} { set mean($region) }]]
for {set core 0} {$core < 8} {incr core} {
  set part_tap($core) [$block findInst clock_tap_part$core]
  set pin_arrival($core) [clock_arrival u_part$core/clk]
  set aim [expr {max($aim, $pin_arrival($core) + $part_delay)}]
}
puts [format "Clock balance: aim %.1f ps at the top's registers, %.1f ps at the partition pins (insertion delay %.1f ps)" \
  $aim [expr {$aim - $part_delay}] $part_delay]

# REGIONS
foreach region {west east north south} {
  lassign [pad_to $balance_tap($region) $aim [list region_arrival $balance_tap($region)]] added now
  puts [format "Clock region %-5s: %.1f ps before, %.1f ps after %d pads" $region $mean($region) $now $added]
}

# PARTITIONS
for {set core 0} {$core < 8} {incr core} {
  lassign [pad_to $part_tap($core) [expr {$aim - $part_delay}] [list clock_arrival u_part$core/clk]] added now
  puts [format "Clock u_part%d: pin %.1f ps before, %.1f ps after %d pads" $core $pin_arrival($core) $now $added]
}
