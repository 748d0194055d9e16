# PORT SKEW
# Sign-off holds every register on a port path to 5% of the period from the
# mean clock arrival of the registers, at each corner. The tree balances the
# regions' means, not the spread inside a region, so a few port registers
# near a region tap can come out earlier than the rest. Each leaf net whose
# port registers arrive more than ECO_PORT_SKEW_AIM ps before the mean, at
# either corner, gets one buffer in front of those registers. Arrivals are
# those of the constraints' own measure (midway between early and late, the
# registers that the SDC's port budgets count from).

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
    set buffer [insert_buffer -buffer_cell $::env(ECO_PORT_SKEW_BUFFER) -load_pins $load_pins -location [list $x $y] \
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
    puts [format "ECO port skew buffer %s on %s at %.2f %.2f for %d registers" [$inst getName] $net_name $x $y \
      [llength $pins]]
    incr added
  }
  puts "ECO port skew nets buffered $added"
}
