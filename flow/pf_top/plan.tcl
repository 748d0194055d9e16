# TOP PLAN
# Sizes and places of the partition column, the east and west columns, the
# strips and the channels, worked out from the partition's abstract. Every
# hook of the top sources this file.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::plan(site) 0.054
set ::plan(row) 0.27
# Least step that keeps sites and the M1, M3 and M5 tracks in step.
set ::plan(x_step) 0.432

proc plan_snap_up { value step } {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc plan_snap_down { value step } {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc plan_um { value } {
  return [expr {double($value) / $::plan(dbu)}]
}
set ::plan(dbu) $dbu

# Partition master and instances
set part_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend part_insts $inst
  }
}
if { [llength $part_insts] != 8 } {
  utl::error FLW 801 "Expected 8 partition instances, found [llength $part_insts]"
}
set part_master [[lindex $part_insts 0] getMaster]
set ::plan(part_master) [$part_master getName]
set ::plan(part_w) [plan_um [$part_master getWidth]]
set ::plan(part_h) [plan_um [$part_master getHeight]]

# Rows from the north: cores 0 to 3, then 7 to 4. All rows stand unmirrored
# with their core pins north, because a mirrored copy puts the partition's M4
# pins 8 nm off the top's M4 tracks, and M4 takes wires on its tracks alone
# (RIGHTWAYONGRIDONLY), so the router found no way into 720 of them. The
# wires of cores 4 to 7 then cross their own partition as well.
set ::plan(row_cores) {0 1 2 3 7 6 5 4}
foreach inst $part_insts {
  if { ![regexp {(\d+)$} [$inst getName] -> core] } {
    utl::error FLW 802 "Partition instance [$inst getName] has no core number"
  }
  set ::plan(part_inst,$core) [$inst getName]
}

# Outline
set ::plan(margin) $::env(TOP_CORE_MARGIN)
set ::plan(west_w) [plan_snap_down $::env(TOP_WEST_COLUMN) $::plan(x_step)]
set ::plan(channel_h) [expr {$::env(TOP_CHANNEL_ROWS) * $::plan(row)}]
set ::plan(part_x) $::plan(west_w)
set ::plan(part_ux) [expr {$::plan(part_x) + $::plan(part_w)}]
set ::plan(die_w) [plan_snap_up [expr {$::plan(part_ux) + $::env(TOP_EAST_COLUMN)}] $::plan(site)]
set ::plan(east_w) [expr {$::plan(die_w) - $::plan(part_ux)}]

# The strips take what the outline's aspect leaves of its height, and at
# least their least number of rows.
set rows_h [expr {8 * $::plan(part_h) + 7 * $::plan(channel_h)}]
set strip_rows [expr {int(ceil(($::env(TOP_ASPECT) * $::plan(die_w) - $rows_h) / 2.0 / $::plan(row) - 1e-6))}]
set ::plan(strip_h) [expr {max($strip_rows, $::env(TOP_STRIP_ROWS)) * $::plan(row)}]

# Horizontal pin layer of the partition that holds most signal pins. A
# mirrored copy can keep only one of M4 (pitch 0.048, offset 0.012) and M6
# (0.064, 0.016) on the top's tracks, since y + H must equal twice the offset
# modulo the pitch, and the two conditions contradict each other.
set ::plan(pitch,M4) 0.048
set ::plan(offset,M4) 0.012
set ::plan(pitch,M6) 0.064
set ::plan(offset,M6) 0.016
set pin_count(M4) 0
set pin_count(M6) 0
foreach mterm [$part_master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { [info exists pin_count($layer)] } {
        incr pin_count($layer)
      }
    }
  }
}
set ::plan(mx_layer) [expr {$pin_count(M6) > $pin_count(M4) ? "M6" : "M4"}]
set ::plan(pin_count,M4) $pin_count(M4)
set ::plan(pin_count,M6) $pin_count(M6)

# Partition rows, south to north. R0 copies sit on a multiple of 0.192 um so
# that M4 and M6 pins stay on track, and mirrored ones on the step of their
# main layer. Each row is snapped down, which keeps every channel at or under
# its nominal height plus one track.
set ::plan(align_r0) 0.192
set mx_pitch $::plan(pitch,$::plan(mx_layer))
set mx_rest [expr {2 * $::plan(offset,$::plan(mx_layer))}]
set y $::plan(strip_h)
for {set row 7} {$row >= 0} {incr row -1} {
  if { $row >= 4 && $::env(TOP_MIRROR_LOWER_ROWS) } {
    set ::plan(row_orient,$row) MX
    set top [plan_snap_down [expr {$y + $::plan(part_h) - $mx_rest}] $mx_pitch]
    set ::plan(row_y,$row) [expr {$top + $mx_rest - $::plan(part_h)}]
  } else {
    set ::plan(row_orient,$row) R0
    set ::plan(row_y,$row) [plan_snap_down $y $::plan(align_r0)]
  }
  set y [expr {$::plan(row_y,$row) + $::plan(part_h) + $::plan(channel_h)}]
}
set ::plan(die_h) [plan_snap_up [expr {$::plan(row_y,0) + $::plan(part_h) + $::plan(strip_h)}] $::plan(row)]
for {set row 0} {$row < 7} {incr row} {
  set next [expr {$row + 1}]
  set ::plan(channel,$row) [expr {$::plan(row_y,$row) - $::plan(row_y,$next) - $::plan(part_h)}]
}
set ::plan(north_h) [expr {$::plan(die_h) - $::plan(row_y,0) - $::plan(part_h)}]
set ::plan(south_h) $::plan(row_y,7)
