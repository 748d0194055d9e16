set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(ECO_RESULTS)
set hold_margin $::env(ECO_HOLD_MARGIN)
set added_limit_pct $::env(ECO_ADDED_LIMIT_PCT)
set slew_margin $::env(ECO_SLEW_MARGIN)

# START DATABASE
read_db $::env(ECO_START_ODB)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

proc fill_cell { master } {
  set name [$master getName]
  return [expr {[string match CORE_SPACER* [$master getType]] || [string match *FILLER* $name] || [string match DECAP* $name]}]
}

# Every cell of the start with its master and place, fill and decap aside.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if { [fill_cell [$inst getMaster]] } { continue }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus] \
    [$inst getOrient]]
}
set start_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![fill_cell $master] && [$master getType] != "CORE_WELLTAP" } { incr start_count }
}
set added_limit [expr {int(floor($start_count * $added_limit_pct / 100.0))}]
puts [format "ECO start cells %d, at most %d added (%.1f%%)" $start_count $added_limit $added_limit_pct]

# PARASITICS AND CONSTRAINTS
# Sign-off's parasitics of the start are read before the constraints,
# because the port budgets count from the mean clock arrival that the SDC
# works out as it is read. Without sign-off's parasitics the router's own
# extraction stands in, whose clock arrives earlier than sign-off's, read
# back as SPEF.
set spef_files [dict create]
if { $::env(ECO_SPEF_DIR) != "" } {
  dict set spef_files slow $::env(ECO_SPEF_DIR)/SS.spef
  dict set spef_files fast $::env(ECO_SPEF_DIR)/FF.spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/eco_start.spef
  foreach corner $::env(CORNERS) {
    dict set spef_files $corner $results/eco_start.spef
  }
}
proc read_parasitics { } {
  global spef_files
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
}
read_parasitics
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_summary { stage } {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts [format "ECO %s slew_violations %d" $stage [sta::max_slew_violation_count]]
}
eco_summary start
report_checks -path_delay min -scenes fast -format end -group_path_count 20 -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 20 -digits 1
report_checks -path_delay max -scenes slow -digits 1 -fields {fanout cap slew}

# FROZEN CLOCK TREE
# The repairs must leave every cell and net of the clock network alone.
# Macros and taps are fixed already.
set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } { continue }
  incr clock_nets
  $net setDoNotTouch 1
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    [$driver getInst] setDoNotTouch 1
  }
}
puts "ECO clock nets held $clock_nets"

# FREED CELLS
# The A0 layout holds some cells and their nets as dont_touch, such as the
# top's feedthrough repeaters, whose M7 runs the A0 repairs would otherwise
# have split. B0's transition limit is missed at their inputs, so the ECO
# frees them and the nets on their pins for sizing and buffering. They still
# keep their places like every other cell of the start.
set freed_cells 0
set freed_nets [dict create]
if { [env_var_exists_and_non_empty ECO_FREED_CELLS] } {
  foreach pattern $::env(ECO_FREED_CELLS) {
    foreach inst [$block getInsts] {
      if { ![string match $pattern [$inst getName]] } { continue }
      $inst setDoNotTouch 0
      incr freed_cells
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" } { continue }
        $net setDoNotTouch 0
        dict set freed_nets [$net getName] $net
      }
    }
  }
}
puts "ECO freed cells $freed_cells nets [dict size $freed_nets]"

# CLOCK TRANSITION
# The tree's upper nets at the top run 100 to 150 um between buffers, and
# where the router lays them partly on M3 and M4 their far end can miss the
# clock transition limit, which the repairs below never touch. Each such
# net gets one buffer of the tree's own cell halfway between its driver and
# the loads that miss, on a clock net of the same rule.
proc box_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc clock_slew_buffers { } {
  global block
  if { ![env_var_exists_and_non_empty ECO_CLOCK_BUFFER] } { return }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set loads [dict create]
  foreach line [split $report "\n"] {
    if { ![string match "*VIOLATED*" $line] } { continue }
    set iterm [$block findITerm [lindex $line 0]]
    if { $iterm == "NULL" || [$iterm getIoType] != "INPUT" } { continue }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" } { continue }
    dict lappend loads [$net getName] [lindex $line 0]
  }
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {net_name pins} $loads {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    # A clock buffer that the ECO added and that still misses is sized up
    # rather than given another buffer behind it, since each buffer in a row
    # delays its registers against the rest of the tree.
    set driver_inst [$driver getInst]
    if { [regexp {^eco_(clock_slew|port_skew|setup_skew)} [$driver_inst getName]] && [env_var_exists_and_non_empty ECO_CLOCK_BUFFER_LARGE]
         && [[$driver_inst getMaster] getName] != $::env(ECO_CLOCK_BUFFER_LARGE) } {
      $driver_inst setDoNotTouch 0
      $driver_inst swapMaster [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER_LARGE)]
      $driver_inst setDoNotTouch 1
      puts [format "ECO clock buffer %s sized up to %s for %s" [$driver_inst getName] $::env(ECO_CLOCK_BUFFER_LARGE) $pins]
      incr added
      continue
    }
    lassign [box_center [$driver getInst]] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    set load_pins {}
    foreach name $pins {
      lassign [box_center [[$block findITerm $name] getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend load_pins [get_pins $name]
    }
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    $net setDoNotTouch 0
    [$driver getInst] setDoNotTouch 0
    foreach name $pins { [[$block findITerm $name] getInst] setDoNotTouch 0 }
    set buffer [insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $load_pins -location [list $x $y] \
      -buffer_name eco_clock_slew -net_name eco_clock_slew_net]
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
    puts [format "ECO clock buffer %s on %s at %.2f %.2f for %s" [$inst getName] $net_name $x $y $pins]
    incr added
  }
  puts "ECO clock nets buffered $added"
}

source [file dirname $::env(RUN_SCRIPT)]/port_skew.tcl
set port_skew [env_var_exists_and_non_empty ECO_PORT_SKEW_AIM]
if { $port_skew } {
  set port_regs [port_registers]
}

# PASSES
# The first pass repairs on the start's parasitics and times the nets that it
# changes on global-route estimates. Each later pass extracts the routed
# result, and repairs and routes again only if transition, hold or setup
# still misses there, because a new buffer's routed input can be far longer
# than its estimate. Only the nets that a pass changes are routed again.
set passes 1
if { [env_var_exists_and_non_empty ECO_PASSES] } { set passes $::env(ECO_PASSES) }
for {set pass 1} {$pass <= $passes} {incr pass} {
  if { $pass > 1 } {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/eco_pass$pass.spef
    foreach corner $::env(CORNERS) {
      dict set spef_files $corner $results/eco_pass$pass.spef
    }
    read_parasitics
    eco_summary routed_pass[expr {$pass - 1}]
    if { $port_skew } {
      port_skew_report routed_pass[expr {$pass - 1}] $port_regs
    }
    unset_case_analysis $controls
    set slew_misses [sta::max_slew_violation_count]
    set_case_analysis 0 $controls
    set hold_worst [worst_slack -min]
    set setup_worst [worst_slack -max]
    puts [format "ECO pass %d starts with %d slew misses, hold %.1f ps, setup %.1f ps" $pass $slew_misses \
      $hold_worst $setup_worst]
    report_checks -path_delay max -scenes slow -format end -group_path_count 10 -digits 1
    if { $slew_misses == 0 && $hold_worst >= 0 && $setup_worst >= 0 } { break }
  }
  set pass_cells [dict create]
  foreach inst [$block getInsts] {
    if { [fill_cell [$inst getMaster]] } { continue }
    dict set pass_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # REPAIRS
  remove_fillers
  if { [env_var_exists_and_non_empty ECO_ROUTE_TCL] } {
    source $::env(ECO_ROUTE_TCL)
  } elseif { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
    source $::env(FASTROUTE_TCL)
  }
  global_route -start_incremental

  # Nets that the repairs make or change take the global route's estimate,
  # and every other net keeps the parasitics read above. With none at all, the
  # top's repair buffers left input nets that met the limit in the session and
  # read up to 278 ps at sign-off.
  estimate_parasitics -global_routing
  read_parasitics
  clock_slew_buffers
  if { $port_skew && $pass == 1 } {
    port_skew_report start $port_regs
    port_skew_buffers $port_regs
  }
  if { $port_skew && $pass <= 2 } {
    setup_skew_buffers $port_regs
  }

  # The router's own options, from the tools' settings, keep hold repair to
  # the ends under the margin and keep cells of the start where they are.
  set controls [get_ports -quiet {scan_en test_mode}]
  set hold_tool_args {}
  set setup_tool_args {}
  if { [env_var_exists_and_non_empty ECO_HOLD_TOOL_ARGS] } { set hold_tool_args $::env(ECO_HOLD_TOOL_ARGS) }
  if { [env_var_exists_and_non_empty ECO_SETUP_TOOL_ARGS] } { set setup_tool_args $::env(ECO_SETUP_TOOL_ARGS) }

  # Repair skips nets under case analysis, and the scan enable reaches every
  # flop, so the test controls are free while transition is repaired. Setup
  # is repaired only where the other repairs broke it, because called with
  # nothing failing the repair still sizes cells across the whole block.
  proc eco_repairs { } {
    global controls slew_margin hold_margin added_limit_pct hold_tool_args setup_tool_args
    unset_case_analysis $controls
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 $controls
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp -skip_size_down -max_buffer_percent $added_limit_pct {*}$hold_tool_args
    if { [worst_slack -max] < 0 } {
      repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp {*}$setup_tool_args
    }
  }

  # Cells of the start are locked while the others are legalized: those that
  # kept their master, or all of them. The largest distance that legalization
  # moves a cell is kept, new cells from where the repairs put them.
  set largest_move 0.0
  set largest_move_cell ""
  proc legalize { resized_move } {
    global block start_cells largest_move largest_move_cell
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [$inst getPlacementStatus] != "PLACED" } { continue }
      if { ![dict exists $start_cells $name]
           || ($resized_move && [lindex [dict get $start_cells $name] 0] != [[$inst getMaster] getName]) } {
        lappend free [list $inst {*}[$inst getLocation]]
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $free {
      lassign $entry inst x y
      lassign [$inst getLocation] new_x new_y
      set move [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
      if { $move > $largest_move } {
        set largest_move $move
        set largest_move_cell [$inst getName]
      }
    }
  }

  # Resized cells of the start that overlap another placed cell of the same
  # row.
  proc resized_overlaps { } {
    global block start_cells
    set rows [dict create]
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] ni {PLACED LOCKED FIRM} || [[$inst getMaster] isBlock] } { continue }
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set found {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] == [[$inst getMaster] getName] } {
        continue
      }
      set box [$inst getBBox]
      foreach entry [dict get $rows [$box yMin]] {
        lassign $entry low high other
        if { $other != $name && $low < [$box xMax] && $high > [$box xMin] } {
          lappend found $inst
          break
        }
      }
    }
    return $found
  }

  # LEGALIZATION
  # No cell of the start may move, so a resized cell that legalization had to
  # move gets its first master and place back and is held as it is. The
  # repairs then run again, so that buffers stand in for the resize. With
  # ECO_RESIZED_MAY_MOVE (an A0 repair, not B0), a resized cell may move to
  # the nearest place where it fits, and only cells that kept their master
  # stay where they stood.
  set resized_may_move [env_var_exists_and_non_empty ECO_RESIZED_MAY_MOVE]
  set reverted {}
  for {set round 1} {$round <= 3} {incr round} {
    eco_repairs
    legalize 1
    set moved_back 0
    if { $resized_may_move } { break }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![dict exists $start_cells $name] } { continue }
      lassign [dict get $start_cells $name] start_master x y status orient
      if { [list $x $y] == [$inst getLocation] } { continue }
      # A cell put back in an earlier round is held, and the hold must be
      # lifted before its master can be set again. Legalization may also have
      # flipped it for another row, so its orientation goes back too.
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $start_master]
      $inst setLocation $x $y
      $inst setOrient $orient
      $inst setDoNotTouch 1
      lappend reverted $name
      incr moved_back
    }
    puts "ECO round $round: $moved_back resized cells of the start put back"
    if { $moved_back == 0 } { break }
  }
  if { $moved_back > 0 } {
    legalize 0
  }

  # A cell of the start that kept its master stands where it stood. A repair
  # can still shift one by a row, which leaves it flipped for the wrong row, so
  # each such cell goes back to its place and orientation, and the new cells
  # are legalized around it.
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_cells $name] } { continue }
    lassign [dict get $start_cells $name] start_master x y status orient
    if { [[$inst getMaster] getName] != $start_master } { continue }
    if { [list $x $y] == [$inst getLocation] && [$inst getOrient] == $orient } { continue }
    $inst setLocation $x $y
    $inst setOrient $orient
    incr restored
  }
  puts "ECO $restored unchanged cells of the start put back in place"
  if { $restored > 0 } {
    legalize $resized_may_move
  }

  # Both a resized cell of the start and a neighbour put back in its place
  # are held in legalization, so the two can overlap. The resized one then
  # takes its first master back, which fits where the start had it.
  set shrunk 0
  foreach inst [resized_overlaps] {
    lassign [dict get $start_cells [$inst getName]] start_master
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $start_master]
    $inst setDoNotTouch 1
    lappend reverted [$inst getName]
    incr shrunk
  }
  puts "ECO $shrunk resized cells of the start overlapping a neighbour given their first master"
  if { $shrunk > 0 } {
    legalize $resized_may_move
  }
  eco_summary repaired
  check_placement -verbose

  # CHANGES
  set added {}
  set resized {}
  set moved {}
  set touched_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [fill_cell [$inst getMaster]] } { continue }
    if { ![dict exists $start_cells $name] } {
      lappend added $name
    } else {
      lassign [dict get $start_cells $name] start_master x y
      if { $start_master != $master } { lappend resized $name }
      if { [list $x $y] != [$inst getLocation] } { lappend moved $name }
    }
    if { [dict exists $pass_cells $name] && [dict get $pass_cells $name] == [list $master {*}[$inst getLocation]]
         && [lsearch -exact $reverted $name] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  set removed {}
  foreach name [dict keys $start_cells] {
    if { [$block findInst $name] == "NULL" } { lappend removed $name }
  }

  set changes [open $results/eco_changes.txt w]
  foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name $names { puts $changes "$kind $name" }
  }
  close $changes
  puts [format "ECO cells added %d resized %d moved %d removed %d put_back %d nets_rerouted %d" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $reverted] [dict size $touched_nets]]
  puts [format "ECO instances added %d (%.2f%% of %d, limit %.1f%%) resized %d" [llength $added] \
    [expr {100.0 * [llength $added] / $start_count}] $start_count $added_limit_pct [llength $resized]]
  puts [format "ECO largest legalization move %.3f um at %s" $largest_move \
    [expr {$largest_move_cell == "" ? "none" : $largest_move_cell}]]
  if { [dict size $freed_nets] > 0 } {
    set freed_resized 0
    foreach name $resized {
      foreach pattern $::env(ECO_FREED_CELLS) {
        if { [string match $pattern $name] } { incr freed_resized; break }
      }
    }
    set freed_buffered 0
    dict for {name net} $freed_nets {
      if { [$block findNet $name] == "NULL" || [dict exists $touched_nets $name] } { incr freed_buffered }
    }
    puts "ECO freed cells resized $freed_resized, freed nets changed $freed_buffered"
  }

  if { [llength $added] > $added_limit } {
    utl::error FLW 960 "The ECO added [llength $added] cells, over its limit of $added_limit"
  }
  set moved_kept {}
  foreach name $moved {
    if { !$resized_may_move || [lsearch -exact $resized $name] < 0 } { lappend moved_kept $name }
  }
  if { [llength $moved_kept] > 0 } {
    utl::error FLW 962 "The ECO moved [llength $moved_kept] cells of the start, first [lindex $moved_kept 0]"
  }
  if { [llength $removed] > 0 } {
    utl::error FLW 961 "The ECO removed [llength $removed] cells of the start, first [lindex $removed 0]"
  }

  # ROUTING
  # Wires of every net whose pins changed or moved are taken up, and the
  # router lays them again from the incremental global route.
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  set route_args {-droute_end_iter 64 -verbose 1}
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  }
  detailed_route -output_drc $results/eco_route_drc.rpt {*}$route_args

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# RESULTS
orfs_write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc
