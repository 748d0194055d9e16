# SCAN STITCH BY LOCATION
# The scan flops are cut into chains by height, one band per chain. Each
# chain runs east through the lower half of its band and back west through
# the upper half, column by column, so that it starts and ends at the west
# edge where its ports are. Every scan flop inverts (SI to QN), so a chain of
# odd length ends in an inverter and one of even length in a buffer, which
# makes each chain non-inverting from port to port.

proc scan_flop_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops into columns of the given width (dbu), snaking up and down,
# west to east or east to west.
proc scan_snake { flops column_width westward } {
  set columns [dict create]
  foreach inst $flops {
    lassign [scan_flop_center $inst] x y
    dict lappend columns [expr {$x / $column_width}] [list $y $x $inst]
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $westward } { set keys [lreverse $keys] }
  set ordered {}
  set upward 1
  foreach key $keys {
    set column [lsort -real -index 0 [dict get $columns $key]]
    if { !$upward } { set column [lreverse $column] }
    foreach entry $column { lappend ordered [lindex $entry 2] }
    set upward [expr {!$upward}]
  }
  return $ordered
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 931 "No port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Gives a scan output port a net of its own, free of the tie cell that the
# netlist drives it with.
proc free_scan_output { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 932 "No port $name"
  }
  set old [$bterm getNet]
  if { $old != "NULL" } {
    $bterm disconnect
    if { [llength [$old getBTerms]] == 0 } {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach tie $ties {
          if { [string match TIE* [[$tie getMaster] getName]] } { odb::dbInst_destroy $tie }
        }
        if { [llength [$old getITerms]] == 0 } { odb::dbNet_destroy $old }
      }
    }
  }
  set net_name $name
  if { [$block findNet $net_name] != "NULL" } { set net_name "${name}_chain" }
  set net [odb::dbNet_create $block $net_name]
  $bterm connect $net
  return $net
}

# chains: list of {scan_in scan_out} port pairs, south to north.
# avoid_last: pattern of flops that must not end a chain.
proc stitch_scan_chains { chains avoid_last report_file } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm SI] != "NULL" && [$inst findITerm SE] != "NULL" } {
      if { ![$inst isPlaced] } {
        utl::error FLW 933 "Scan flop [$inst getName] is not placed"
      }
      lappend flops [list [lindex [scan_flop_center $inst] 1] $inst]
    }
  }
  set total [llength $flops]
  set chain_count [llength $chains]
  if { $total < 2 * $chain_count } {
    utl::error FLW 934 "Only $total scan flops for $chain_count chains"
  }
  set flops [lsort -real -index 0 $flops]

  set column_width [expr {5 * $dbu}]
  set report [open $report_file w]
  puts $report "# chain position instance qn_inverted"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$total * $chain / $chain_count}]
    set last [expr {$total * ($chain + 1) / $chain_count - 1}]
    set band {}
    foreach entry [lrange $flops $first $last] { lappend band [lindex $entry 1] }
    set half [expr {[llength $band] / 2}]
    set order [concat [scan_snake [lrange $band 0 [expr {$half - 1}]] $column_width 0] \
                      [scan_snake [lrange $band $half end] $column_width 1]]

    # A synchronizer's first stage must not drive the scan output.
    set tail {}
    while { [llength $order] > 1 && [string match $avoid_last [[lindex $order end] getName]] } {
      lappend tail [lindex $order end]
      set order [lrange $order 0 end-1]
    }
    if { [llength $tail] > 0 } {
      set order [concat [lrange $order 0 end-1] $tail [lindex $order end]]
    }

    lassign [lindex $chains $chain] in_port out_port
    set previous [port_net $block $in_port]
    set position 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if { [$si getNet] != "NULL" } { $si disconnect }
      $si connect $previous
      set previous [output_net $block [$inst findITerm QN]]
      incr position
      puts $report "$chain $position [$inst getName] [expr {$position % 2}]"
    }

    # Chain end: inverter after an odd count, buffer after an even one.
    set flavour [lindex [regexp -inline {_ASAP7_75t_([A-Z]+)$} [[[lindex $order end] getMaster] getName]] 1]
    if { $position % 2 } {
      set end_master [$db findMaster "INVx2_ASAP7_75t_$flavour"]
      set in_pin A
      set out_pin Y
    } else {
      set end_master [$db findMaster "BUFx2_ASAP7_75t_$flavour"]
      set in_pin A
      set out_pin Y
    }
    set out_net [free_scan_output $block $out_port]
    set end_inst [odb::dbInst_create $block $end_master "scan_chain${chain}_end"]
    [$end_inst findITerm $in_pin] connect $previous
    [$end_inst findITerm $out_pin] connect $out_net
    set box [[$block findBTerm $out_port] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$box xMin], [$core xMin])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$end_master getHeight])}]
    $end_inst setLocation $x $y
    $end_inst setPlacementStatus PLACED
    puts $report "$chain end [$end_inst getName] [[$end_inst getMaster] getName]"
    utl::info FLW 930 "Scan chain $chain: $position flops from $in_port to $out_port"
  }
  close $report
}
