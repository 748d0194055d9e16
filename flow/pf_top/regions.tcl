source $::env(TOP_FLOW_DIR)/plan.tcl
source $::env(TOP_FLOW_DIR)/groups.tcl

# UNITS BY PLACE
# Instance names of the top's units in the netlist. Probe issue K sits in the
# strip beside core K's pins.
set east_units {u_lk_arb u_lk_bcast u_resp_merge u_vic_xbar}
set west_units {u_regs u_reg_clock u_reset}
set probe_prefix u_probe

proc unit_insts { prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string match "${prefix}.*" $name] || [string match "${prefix}/*" $name] } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 831 "No instance of unit $prefix in the netlist"
  }
  return $found
}

proc make_group { name prefixes } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach prefix $prefixes {
    foreach inst [unit_insts $prefix] {
      $group addInst $inst
    }
  }
  return $region
}

proc set_region_box { region box } {
  set dbu $::plan(dbu)
  lassign $box lx ly ux uy
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
}

proc group_area { region } {
  set area 0.0
  foreach inst [[[ord::get_db_block] findGroup [$region getName]] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
  }
  return $area
}

# COLUMNS
# The columns keep a row halo clear of the partitions, and a lane along the
# die edge outside the regions for the port buffers, which join no group.
set margin $::plan(margin)
set halo $::env(MACRO_ROWS_HALO_X)
set lane $::env(TOP_PORT_LANE)
set core_ux [expr {$::plan(die_w) - $margin}]
set core_uy [expr {$::plan(die_h) - $margin}]
# The east units keep a strip clear beside the partitions' east pins, where
# those pins' wires turn towards the crossbar.
set east_lx [plan_snap_up [expr {$::plan(part_ux) + max($halo, $::env(TOP_EAST_GAP))}] $::plan(site)]
set east_ux [expr {$core_ux - $lane}]
set east [make_group east $east_units]
set west [make_group west $west_units]

# SLICE PORT REGISTERS
# Registers wired to one slice's ports, straight or through one buffer or
# inverter (a flop has only QN), stand with the clock gates that serve only
# them in a lane of their own beside that slice's pins, so that the slice's
# budget is spent on the pin side of the register. Shared registers, wired
# to several slices, stay with the east units.
set slice_lx [expr {$east_ux - $::env(TOP_SLICE_LANE)}]
for {set slice 0} {$slice < 8} {incr slice} {
  set registers {}
  set low 1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    if { ![string match "l3s${slice}_*" [$bterm getName]] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr {min($low, [plan_um [$box yMin]])}]
    set high [expr {max($high, [plan_um [$box yMax]])}]
    set net [$bterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] } {
        lappend registers $inst
      } elseif { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        foreach through [$inst getITerms] {
          set through_net [$through getNet]
          if { $through == $iterm || $through_net == "NULL" || [$through_net getSigType] != "SIGNAL" } {
            continue
          }
          foreach far [$through_net getITerms] {
            if { [[[$far getInst] getMaster] isSequential] } {
              lappend registers [$far getInst]
            }
          }
        }
      }
    }
  }
  set registers [lsort -unique $registers]
  set owned($slice) $registers
  set slice_box($slice) [list $slice_lx [plan_snap_down $low $::plan(row)] $east_ux [plan_snap_up $high $::plan(row)]]
}
# Logic cells on the way from a slice's ports to that slice's registers go
# with the registers, so that a port's input never makes a round trip to the
# middle of the column: cells in the forward cone of the ports and in the
# backward cone of the registers, a few levels deep each way.
proc cone { start_nets direction depth } {
  set seen [dict create]
  set frontier $start_nets
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if { [llength [$net getITerms]] > 64 } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] || [$master getType] != "CORE" } {
          continue
        }
        set io [$iterm getIoType]
        if { ($direction == "forward" && $io != "INPUT") || ($direction == "backward" && $io != "OUTPUT") } {
          continue
        }
        if { [dict exists $seen $inst] } {
          continue
        }
        dict set seen $inst 1
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if { $other_net == "NULL" || [$other_net getSigType] != "SIGNAL" } {
            continue
          }
          set other_io [$other getIoType]
          if { ($direction == "forward" && $other_io == "OUTPUT") || ($direction == "backward" && $other_io == "INPUT") } {
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $seen]
}

set shared {}
for {set slice 0} {$slice < 8} {incr slice} {
  foreach other [array names owned] {
    if { $other != $slice } {
      foreach inst $owned($slice) {
        if { [lsearch -exact $owned($other) $inst] >= 0 } {
          lappend shared $inst
        }
      }
    }
  }
}
for {set slice 0} {$slice < 8} {incr slice} {
  set region [odb::dbRegion_create $block slice$slice]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region slice$slice]
  set_region_box $region $slice_box($slice)
  foreach inst $owned($slice) {
    if { [lsearch -exact $shared $inst] >= 0 } {
      continue
    }
    set old [$inst getGroup]
    if { $old != "NULL" } {
      $old removeInst $inst
    }
    $group addInst $inst
  }
  set port_nets {}
  foreach bterm [$block getBTerms] {
    if { [string match "l3s${slice}_*" [$bterm getName]] && [$bterm getNet] != "NULL" } {
      lappend port_nets [$bterm getNet]
    }
  }
  set register_nets {}
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        lappend register_nets [$iterm getNet]
      }
    }
  }
  set backward [cone $register_nets backward $::env(TOP_SLICE_CONE)]
  foreach inst [cone $port_nets forward $::env(TOP_SLICE_CONE)] {
    if { [lsearch -exact $backward $inst] < 0 } {
      continue
    }
    set old [$inst getGroup]
    if { $old != "NULL" } {
      $old removeInst $inst
    }
    $group addInst $inst
  }

  # Clock gates whose gated clock reaches only this slice's registers
  foreach inst [$group getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
      continue
    }
    set clock_net [$clock_pin getNet]
    foreach driver [$clock_net getITerms] {
      set gate [$driver getInst]
      if { ![string match ICG* [[$gate getMaster] getName]] || ![$driver isOutputSignal] } {
        continue
      }
      set only_here 1
      foreach load [$clock_net getITerms] {
        set load_group [[$load getInst] getGroup]
        if { $load != $driver && ($load_group == "NULL" || [$load_group getName] != "slice$slice") } {
          set only_here 0
        }
      }
      if { $only_here && [$gate getGroup] != $group } {
        if { [$gate getGroup] != "NULL" } {
          [$gate getGroup] removeInst $gate
        }
        $group addInst $gate
      }
    }
  }
}
set_region_box $west [list [expr {$margin + $lane}] $margin [expr {$::plan(part_x) - $halo}] $core_uy]
for {set core 0} {$core < 8} {incr core} {
  set probe($core) [make_group probe$core [list ${probe_prefix}$core]]
}

# The logic cells of the flattened netlist join their unit's group through
# their connections, before the boxes of the east column and the strips are
# drawn. Ports and partition pins on the east side count for the east group.
set dbu $::plan(dbu)
set east_hint [list east [expr {round($east_lx * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round($slice_lx * $dbu)}] [expr {round($core_uy * $dbu)}]]
join_groups -1 [list $east_hint]

# RESET DISTRIBUTION
# The reset synchronizers stay in the west column, but each distribution
# register goes with the one group that all its loads belong to, or is left
# free to stand between them, so that no reset crosses the outline twice.
foreach inst [unit_insts u_reset] {
  if { ![[$inst getMaster] isSequential] || [string match $::env(TOP_SCAN_SKIP) [$inst getName]] } {
    continue
  }
  set output [$inst findITerm QN]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set load_groups {}
  foreach load [[$output getNet] getITerms] {
    if { $load == $output } {
      continue
    }
    set load_group [[$load getInst] getGroup]
    lappend load_groups [expr {$load_group == "NULL" ? "none" : [$load_group getName]}]
  }
  set load_groups [lsort -unique $load_groups]
  if { $load_groups == "west" } {
    continue
  }
  [$inst getGroup] removeInst $inst
  if { [llength $load_groups] == 1 && $load_groups != "none" } {
    [$block findGroup $load_groups] addInst $inst
  }
}

# SLOT BANDS
# A partition's five crossbar slots and the data select of its head stand in
# a band of the east column beside that partition's row, next to the pins
# that load them, and only the selected beat travels on to the slice
# registers. With every slot among the east units, their region grew to
# 516 um, and the tree step left the arbiter, done and offer paths at
# -196.2 ps; with the bands it ends at -1.8 ps (top_route_07). The slot
# registers and their clock gates are found by name. Cells of the east group
# join a band, up to three levels deep, when every input that they take from
# a net of low fanout comes from that band, which stops at the first gate
# that mixes partitions.
set band_depth 3
set band_fanout 32
for {set core 0} {$core < 8} {incr core} {
  set band($core) [odb::dbRegion_create $block slots$core]
  $band($core) setRegionType INCLUSIVE
  set band_group($core) [odb::dbGroup_create $band($core) slots$core]
}
set east_group [$block findGroup east]
foreach inst [$east_group getInsts] {
  if { [regexp {^u_vic_xbar\.g_part\\?\[(\d+)\\?\]\.g_slot} [$inst getName] -> core] } {
    $east_group removeInst $inst
    $band_group($core) addInst $inst
  }
}
proc band_of_inputs { inst fanout } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $fanout } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set group [[$other getInst] getGroup]
        lappend found [expr {$group == "NULL" ? "none" : [$group getName]}]
      }
    }
    if { [llength [$net getBTerms]] > 0 } {
      lappend found none
    }
  }
  return [lsort -unique $found]
}
for {set level 1} {$level <= $band_depth} {incr level} {
  set moves {}
  foreach inst [$east_group getInsts] {
    if { [[$inst getMaster] isSequential] } {
      continue
    }
    set found [band_of_inputs $inst $band_fanout]
    if { [llength $found] == 1 && [string match slots* $found] } {
      lappend moves [list $inst $found]
    }
  }
  foreach move $moves {
    lassign $move inst name
    $east_group removeInst $inst
    [$block findGroup $name] addInst $inst
  }
  puts "Slot bands: level $level moved [llength $moves] cells"
}

set band_w 0.0
for {set core 0} {$core < 8} {incr core} {
  set band_w [expr {max($band_w, [group_area $band($core)] / ($::plan(part_h) * $::env(TOP_SLOT_DENSITY)))}]
}
set band_ux [plan_snap_up [expr {$east_lx + $band_w}] $::plan(site)]
for {set row 0} {$row < 8} {incr row} {
  set core [lindex $::plan(row_cores) $row]
  set_region_box $band($core) [list $east_lx $::plan(row_y,$row) $band_ux [expr {$::plan(row_y,$row) + $::plan(part_h)}]]
}

# EAST UNITS
# The arbiter and the crossbar's control each join every slice to every
# partition in one cycle, so the east units stand together at mid-height,
# east of the bands, where no slice pin or partition row is more than half
# the outline away. The column above and below is left to the port buffers
# and to repeaters.
set east_h [expr {[group_area $east] / (($slice_lx - $band_ux) * $::env(TOP_EAST_DENSITY))}]
set east_ly [plan_snap_down [expr {($::plan(die_h) - $east_h) / 2.0}] $::plan(row)]
set east_uy [plan_snap_up [expr {($::plan(die_h) + $east_h) / 2.0}] $::plan(row)]
set_region_box $east [list $band_ux $east_ly $slice_lx $east_uy]

# STRIPS
# Each probe issue region is centred on its core's back-probe pins, as wide
# as its cells need at the region density, and keeps the port lane free.
set north_ly [expr {$::plan(row_y,0) + $::plan(part_h) + $halo}]
set south_uy [expr {$::plan(row_y,7) - $halo}]
set strip_rows [expr {$core_uy - $lane - $north_ly}]
for {set core 0} {$core < 8} {incr core} {
  set low 1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    if { ![string match "core${core}_bp_*" [$bterm getName]] } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr {min($low, [plan_um [$box xMin]])}]
    set high [expr {max($high, [plan_um [$box xMax]])}]
  }
  if { $high < $low } {
    utl::error FLW 832 "No placed back-probe pins of core $core"
  }
  set width [expr {[group_area $probe($core)] / ($strip_rows * $::env(TOP_REGION_DENSITY))}]
  set centre [expr {($low + $high) / 2.0}]
  set lx [expr {min($::plan(part_ux) - $width, max($::plan(part_x), $centre - $width / 2.0))}]
  set lx [plan_snap_down $lx $::plan(site)]
  set ux [plan_snap_up [expr {$lx + $width}] $::plan(site)]
  if { $core < 4 } {
    set_region_box $probe($core) [list $lx $north_ly $ux [expr {$core_uy - $lane}]]
  } else {
    set_region_box $probe($core) [list $lx [expr {$margin + $lane}] $ux $south_uy]
  }
}

# REPORT
foreach region [$block getRegions] {
  set box_area 0.0
  foreach box [$region getBoundaries] {
    set box_area [expr {$box_area + [plan_um [$box getDX]] * [plan_um [$box getDY]]}]
  }
  set box [lindex [$region getBoundaries] 0]
  set members [llength [[$block findGroup [$region getName]] getInsts]]
  set area [group_area $region]
  puts [format "Region %-8s %8.2f %8.2f %8.2f %8.2f um: %6d cells, %8.1f um2, %5.1f%% of its boxes" \
    [$region getName] [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]] \
    $members $area [expr {100.0 * $area / $box_area}]]
}
