# PORT SKEW
# Sign-off holds every register on a port path to 5% of the period from the
# mean clock arrival of the registers, at each corner. The tree balances the
# regions' means, not the spread inside a region, so a few port registers
# near a region tap can come out earlier than the rest. Each leaf net whose
# port registers arrive more than ECO_PORT_SKEW_AIM ps before the mean, at
# either corner, gets one buffer in front of those registers: the small
# ECO_PORT_SKEW_BUFFER for up to 8 of them, the tree's own cell for more.
# Arrivals are those of the constraints' own measure (midway between early
# and late, the registers that the SDC's port budgets count from).

# The timer escapes the brackets of bus bits, the database does not.
proc db_name { object } {
  return [string map {\\ ""} [get_full_name $object]]
}

# Registers with a data path from an input port or to an output port. The
# clock and the test controls reach every register and are left out.
proc port_registers { } {
  set block [ord::get_db_block]
  set skipped {clk scan_en test_mode}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { [lsearch -exact $skipped $name] >= 0 || [string match scan_in* $name] } { continue }
    lappend inputs $port
  }
  set registers [dict create]
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  foreach cell $cells {
    set inst [$block findInst [db_name $cell]]
    if { $inst == "NULL" } { continue }
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } { continue }
    dict set registers [db_name $cell] 1
  }
  return $registers
}

# Per corner: mean arrival over every register, and the earliest and latest
# port register against it, in ps.
proc port_skew_measure { registers } {
  set sinks [::clock_arrival::sinks clk]
  set result [dict create]
  dict for {corner arrivals} $sinks {
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set early 0.0
    set late 0.0
    set early_pin ""
    set counted 0
    dict for {pin time} $arrivals {
      if { ![dict exists $registers [db_name [$pin instance]]] } { continue }
      incr counted
      set offset [expr {$time - $mean}]
      if { $offset < $early } {
        set early $offset
        set early_pin [get_full_name $pin]
      }
      set late [expr {max($late, $offset)}]
    }
    dict set result $corner [list $mean $early $late $counted $early_pin $arrivals]
  }
  return $result
}

proc port_skew_report { stage registers } {
  dict for {corner figures} [port_skew_measure $registers] {
    lassign $figures mean early late counted early_pin
    puts [format "ECO %s port_skew %s mean_ps %.1f earliest_ps %.1f latest_ps %.1f port_registers %d first %s" \
      $stage $corner $mean $early $late $counted $early_pin]
  }
}

proc port_skew_buffers { registers } {
  global block
  if { ![env_var_exists_and_non_empty ECO_PORT_SKEW_AIM] } { return }
  set aim $::env(ECO_PORT_SKEW_AIM)
  set early_pins [dict create]
  dict for {corner figures} [port_skew_measure $registers] {
    lassign $figures mean early late counted early_pin arrivals
    dict for {pin time} $arrivals {
      if { ![dict exists $registers [db_name [$pin instance]]] } { continue }
      if { $mean - $time > $aim } {
        dict set early_pins [db_name $pin] 1
      }
    }
  }
  set loads [dict create]
  foreach name [dict keys $early_pins] {
    set iterm [$block findITerm $name]
    if { $iterm == "NULL" } { continue }
    dict lappend loads [[$iterm getNet] getName] $name
  }
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {net_name pins} $loads {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    set sum_x 0.0
    set sum_y 0.0
    set load_pins {}
    foreach name $pins {
      lassign [box_center [[$block findITerm $name] getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend load_pins [get_pins $name]
    }
    set x [expr {$sum_x / [llength $pins] / $dbu}]
    set y [expr {$sum_y / [llength $pins] / $dbu}]
    $net setDoNotTouch 0
    [$driver getInst] setDoNotTouch 0
    foreach name $pins { [[$block findITerm $name] getInst] setDoNotTouch 0 }
    set cell $::env(ECO_PORT_SKEW_BUFFER)
    if { [llength $pins] > 8 } { set cell $::env(ECO_CLOCK_BUFFER) }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
      -buffer_name eco_port_skew -net_name eco_port_skew_net]
    set inst [$block findInst [get_full_name $buffer]]
    foreach iterm [$inst getITerms] {
      set new_net [$iterm getNet]
      if { $new_net == "NULL" || [$new_net isSpecial] } { continue }
      $new_net setSigType CLOCK
      $new_net setDoNotTouch 1
      if { [$net getNonDefaultRule] != "NULL" } { $new_net setNonDefaultRule [$net getNonDefaultRule] }
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    [$driver getInst] setDoNotTouch 1
    foreach name $pins { [[$block findITerm $name] getInst] setDoNotTouch 1 }
    puts [format "ECO port skew buffer %s (%s) on %s at %.2f %.2f for %d registers" [$inst getName] $cell $net_name \
      $x $y [llength $pins]]
    incr added
  }
  puts "ECO port skew nets buffered $added"
}

# USEFUL SKEW ON PORT REGISTERS
# The port budgets count from the mean clock arrival, so a port register that
# the tree clocks early loses that time on its input paths. Port registers
# whose data input still misses setup are grouped by their leaf clock net,
# and each group gets buffers of its own in front of its clock pins until
# the miss is made up, as long as the paths that the group launches keep
# ECO_SETUP_SKEW_MARGIN ps and its latest register stays within
# ECO_PORT_SKEW_AIM ps after the mean at every corner. A register gets such
# buffers in one pass only.
proc pin_slack { iterm } {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$iterm getName]]]
  if { $pin == "" } { return 1e9 }
  set slack [get_property $pin slack_max]
  if { $slack == "" || $slack == "INF" || $slack > 1e6 } { return 1e9 }
  return $slack
}

proc clock_pin_arrival { iterm } {
  set pin [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
  return [get_property $pin arrival_max_rise]
}

proc setup_skew_buffers { registers } {
  global block
  if { ![env_var_exists_and_non_empty ECO_SETUP_SKEW_MARGIN] } { return }
  set aim $::env(ECO_PORT_SKEW_AIM)
  set margin $::env(ECO_SETUP_SKEW_MARGIN)
  set measure [port_skew_measure $registers]
  set groups [dict create]
  foreach name [dict keys $registers] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } { continue }
    set data_slack 1e9
    set launch_slack 1e9
    set clock_iterm "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } { continue }
      if { [$net getSigType] == "CLOCK" } {
        set clock_iterm $iterm
      } elseif { [$iterm isInputSignal] } {
        set data_slack [expr {min($data_slack, [pin_slack $iterm])}]
      } elseif { [$iterm isOutputSignal] } {
        set launch_slack [expr {min($launch_slack, [pin_slack $iterm])}]
      }
    }
    if { $data_slack >= 0 || $clock_iterm == "NULL" } { continue }
    set net [$clock_iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [string match eco_setup_skew* [[$driver getInst] getName]] } { continue }
    set offset -1e9
    set clock_pin [string map {\\ ""} [$clock_iterm getName]]
    dict for {corner figures} $measure {
      lassign $figures mean early late counted early_pin arrivals
      dict for {pin time} $arrivals {
        if { [db_name $pin] == $clock_pin } { set offset [expr {max($offset, $time - $mean)}] }
      }
    }
    dict lappend groups [$net getName] [list $clock_iterm $data_slack $launch_slack $offset $name]
  }
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {net_name members} $groups {
    set need 0.0
    set room 1e9
    set late -1e9
    set load_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member iterm data_slack launch_slack offset name
      set need [expr {max($need, -$data_slack + $margin)}]
      set room [expr {min($room, $launch_slack - $margin)}]
      set late [expr {max($late, $offset)}]
      lappend load_pins [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
      lassign [box_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set budget [expr {min($room, $aim - $late)}]
    set target [expr {min($need, $budget)}]
    if { $target < 5.0 } {
      puts [format "ECO setup skew %s: %d registers, need %.1f ps, room %.1f ps, latest %+.1f ps: left" $net_name \
        [llength $members] $need $room $late]
      continue
    }
    set x [expr {$sum_x / [llength $members] / $dbu}]
    set y [expr {$sum_y / [llength $members] / $dbu}]
    set first_iterm [lindex [lindex $members 0] 0]
    set before [clock_pin_arrival $first_iterm]
    set cell $::env(ECO_PORT_SKEW_BUFFER)
    if { [llength $members] > 8 } { set cell $::env(ECO_CLOCK_BUFFER) }
    set chain {}
    set gained 0.0
    for {set step 1} {$step <= 3} {incr step} {
      set net [$first_iterm getNet]
      set driver [$net getFirstOutput]
      $net setDoNotTouch 0
      [$driver getInst] setDoNotTouch 0
      foreach member $members { [[lindex $member 0] getInst] setDoNotTouch 0 }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
        -buffer_name eco_setup_skew -net_name eco_setup_skew_net]
      set inst [$block findInst [get_full_name $buffer]]
      foreach iterm [$inst getITerms] {
        set new_net [$iterm getNet]
        if { $new_net == "NULL" || [$new_net isSpecial] } { continue }
        $new_net setSigType CLOCK
        $new_net setDoNotTouch 1
        if { [$net getNonDefaultRule] != "NULL" } { $new_net setNonDefaultRule [$net getNonDefaultRule] }
      }
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      [$driver getInst] setDoNotTouch 1
      foreach member $members { [[lindex $member 0] getInst] setDoNotTouch 1 }
      lappend chain [$inst getName]
      incr added
      set gained [expr {[clock_pin_arrival $first_iterm] - $before}]
      set step_delay [expr {$gained / $step}]
      if { $gained >= $target || $gained + $step_delay > $budget } { break }
    }
    puts [format "ECO setup skew %s: %d registers, need %.1f ps, budget %.1f ps, %d buffers (%s) gave %.1f ps" \
      $net_name [llength $members] $need $budget [llength $chain] $cell $gained]
  }
  puts "ECO setup skew buffers added $added"
}
