source $::env(TOP_FLOW_DIR)/plan.tcl

# UNITS BY PLACE
# Instance prefixes of the top's units, found in the flattened netlist. Probe
# issue K sits in the strip beside core K's pins.
set east_units {u_lk_arb u_lk_bcast u_resp_merge u_vic_xbar}
set west_units {u_regs u_reg_clock u_reset}
set probe_prefix u_probe_issue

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

proc make_region { name box prefixes } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach prefix $prefixes {
    foreach inst [unit_insts $prefix] {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Region %-10s %8.2f %8.2f %8.2f %8.2f um: %d instances of %s" $name $lx $ly $ux $uy $members $prefixes]
}

# COLUMNS
# The columns keep a row halo clear of the partitions, and a lane along the
# die edge outside the regions for the port buffers, which join no group.
set margin $::plan(margin)
set halo $::env(MACRO_ROWS_HALO_X)
set lane $::env(TOP_PORT_LANE)
set core_ux [expr {$::plan(die_w) - $margin}]
set core_uy [expr {$::plan(die_h) - $margin}]
make_region east [list [expr {$::plan(part_ux) + $halo}] $margin [expr {$core_ux - $lane}] $core_uy] $east_units
make_region west [list [expr {$margin + $lane}] $margin [expr {$::plan(part_x) - $halo}] $core_uy] $west_units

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
  set cell_area 0.0
  foreach inst [unit_insts ${probe_prefix}$core] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
  }
  set width [expr {$cell_area / ($strip_rows * $::env(TOP_REGION_DENSITY))}]
  set centre [expr {($low + $high) / 2.0}]
  set lx [plan_snap_down [expr {max($::plan(part_x), $centre - $width / 2.0)}] $::plan(site)]
  set ux [plan_snap_up [expr {min($::plan(part_ux), $lx + $width)}] $::plan(site)]
  if { $core < 4 } {
    set box [list $lx $north_ly $ux [expr {$core_uy - $lane}]]
  } else {
    set box [list $lx [expr {$margin + $lane}] $ux $south_uy]
  }
  make_region probe$core $box [list ${probe_prefix}$core]
}
