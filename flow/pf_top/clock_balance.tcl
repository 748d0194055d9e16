# CLOCK BALANCE
# Every region of the top's own registers should see the clock at the same
# mean time, and each partition's registers at that time too, which is the
# partition pin's arrival plus the mean arrival of the partition's registers
# after its pin, as its slow view gives it. Late branches set the aim, and
# the others get a chain of small buffers in front of their tap. Times are
# the slow corner's without the constraints' derates, as sign-off reads the
# mean arrival and as the views give the partition's own.
#
# The tree step's estimate reads the drawn trunk's long wires slower than
# the extraction of the routed layout, by 3 to 47 ps according to the
# branch (clock_offsets.tcl, measured on the same placement), which once
# left the north strip's registers 70 ps ahead of the mean and the
# partitions' registers 44 to 65 ps ahead of the top's (top_route_07). Each
# branch is therefore balanced on its estimate less its offset.
set block [ord::get_db_block]
set ::pad_master [[ord::get_db] findMaster $::env(TOP_CLOCK_PAD_CELL)]
set ::pad_step 0.216

# Mean clock arrival of the partition's registers after its pin, from the
# file that the partition's views step writes beside each view.
proc partition_register_latency { lib_file } {
  set file [file rootname $lib_file].clock
  if { ![file exists $file] } {
    utl::error FLW 871 "No register clock arrival of the partition in $file"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp {register_clock_arrival_mean_ps\s+([0-9.]+)} $text -> latency] } {
    utl::error FLW 873 "No register_clock_arrival_mean_ps in $file"
  }
  return $latency
}

source $::env(TOP_FLOW_DIR)/clock_offsets.tcl

proc clock_arrival { pin_name branch } {
  return [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $::clock_offset($branch)}]
}

source $::env(TOP_FLOW_DIR)/clock_sinks.tcl

proc region_arrival { tap branch } {
  set pins [clock_sinks_behind $tap]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
  return [expr {$mean - $::clock_offset($branch)}]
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
unset_timing_derate
estimate_parasitics -placement
set part_delay [partition_register_latency $::env(PART_LIB)]
set ::pad_half 10.0
foreach region {west east north south} {
  set balance_tap($region) [$block findInst clock_tap_$region]
  set mean($region) [region_arrival $balance_tap($region) $region]
}
set aim [tcl::mathfunc::max {*}[lmap region {west east north south} { set mean($region) }]]
for {set core 0} {$core < 8} {incr core} {
  set part_tap($core) [$block findInst clock_tap_part$core]
  set pin_arrival($core) [clock_arrival u_part$core/clk part$core]
  set aim [expr {max($aim, $pin_arrival($core) + $part_delay)}]
}
puts [format "Clock balance: aim %.1f ps at the top's registers, %.1f ps at the partition pins (register arrival %.1f ps after the pin)" \
  $aim [expr {$aim - $part_delay}] $part_delay]

# REGIONS
foreach region {west east north south} {
  lassign [pad_to $balance_tap($region) $aim [list region_arrival $balance_tap($region) $region]] added now
  puts [format "Clock region %-5s: %.1f ps before, %.1f ps after %d pads" $region $mean($region) $now $added]
}

# PARTITIONS
for {set core 0} {$core < 8} {incr core} {
  lassign [pad_to $part_tap($core) [expr {$aim - $part_delay}] [list clock_arrival u_part$core/clk part$core]] added now
  puts [format "Clock u_part%d: pin %.1f ps before, %.1f ps after %d pads" $core $pin_arrival($core) $now $added]
}
