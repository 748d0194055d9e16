source $::env(TOP_FLOW_DIR)/plan.tcl

# SCAN FLOPS BY PLACE
# Chain 16 takes the top's scan flops in the north half of the outline and
# chain 17 those in the south half. Each chain runs as a loop from the west
# pins: along the west column away from the middle, across its strip, and
# back along the east column. Flops over the channels join the nearer column.
lassign $::env(TOP_SCAN_CHAINS) north_chain south_chain
set middle_y [expr {$::plan(die_h) / 2.0}]
set middle_x [expr {$::plan(die_w) / 2.0}]
set north_edge [expr {$::plan(row_y,0) + $::plan(part_h)}]
set south_edge $::plan(row_y,7)
set band 2.0

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 841 "No scan flops to stitch"
}

foreach chain [list $north_chain $south_chain] {
  set members($chain,west) {}
  set members($chain,strip) {}
  set members($chain,east) {}
}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set x [plan_um $x]
  set y [plan_um $y]
  set chain [expr {$y >= $middle_y ? $north_chain : $south_chain}]
  if { $y > $north_edge || $y < $south_edge } {
    set side strip
  } elseif { $x < $middle_x } {
    set side west
  } else {
    set side east
  }
  # Distance from the chain's start along its loop, and a serpentine within
  # bands across the loop.
  set away [expr {abs($y - $middle_y)}]
  switch $side {
    west {
      set key [list 0 [expr {int($away / $band)}] $x]
      set serpentine [expr {int($away / $band) % 2}]
    }
    strip {
      set key [list 1 [expr {int($x / $band)}] $y]
      set serpentine [expr {int($x / $band) % 2}]
    }
    east {
      set key [list 2 [expr {-int($away / $band)}] $x]
      set serpentine [expr {int($away / $band) % 2}]
    }
  }
  if { $serpentine } {
    lset key 2 [expr {-[lindex $key 2]}]
  }
  lappend members($chain,$side) [list $key $inst]
}

# STITCHING
# SDFH has only QN, so each scan input takes the net that the previous flop's
# QN drives and the chain inverts at every stage.
set scan_en [[$block findBTerm scan_en] getNet]
proc find_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 842 "No port $name"
  }
  return $bterm
}

proc compare_keys { left right } {
  foreach a $left b $right {
    if { $a < $b } {
      return -1
    }
    if { $a > $b } {
      return 1
    }
  }
  return 0
}

foreach chain [list $north_chain $south_chain] {
  set ordered {}
  foreach side {west strip east} {
    foreach entry [lsort -index 0 -command compare_keys $members($chain,$side)] {
      lappend ordered [lindex $entry 1]
    }
  }

  set scan_in [find_port "scan_in\[$chain\]"]
  set scan_out [find_port "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $ordered {
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port may have been tied or fed through in the netlist: free it and
  # drop a tie cell that drives nothing else.
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    # Synthesis gives all outputs of one constant a single tie net, so the
    # tie stays while it drives another port (the slices' constant address
    # bits share the scan outputs' tie-low).
    set sole_load [expr {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0}]
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [string match TIE* [[$driver getMaster] getName]] && $sole_load } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
  puts "Scan chain $chain: [llength $ordered] flops"
}
