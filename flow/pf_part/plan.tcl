# FLOORPLAN PLAN
# Places of the tag row, the bank channels and the victim buffer, worked out
# from the core box. The macro, pin and report scripts all read them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set ::plan(core_lx) [expr {double([$core xMin]) / $dbu}]
set ::plan(core_ly) [expr {double([$core yMin]) / $dbu}]
set ::plan(core_ux) [expr {double([$core xMax]) / $dbu}]
set ::plan(core_uy) [expr {double([$core yMax]) / $dbu}]

set site_width 0.054
proc snap_up { value step } {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Tag macros: four banks west to east, each a MY and R0 pair facing across
# its pin channel, and the pairs back to back.
set tag_master [[ord::get_db] findMaster fakeram_256x128]
set victim_master [[ord::get_db] findMaster fakeram7_64x256]
set ::plan(tag_width) [expr {double([$tag_master getWidth]) / $dbu}]
set ::plan(tag_height) [expr {double([$tag_master getHeight]) / $dbu}]
set ::plan(victim_width) [expr {double([$victim_master getWidth]) / $dbu}]
set ::plan(victim_height) [expr {double([$victim_master getHeight]) / $dbu}]
set ::plan(channel) $::env(PART_BANK_CHANNEL)

# Keep the macro's M4 pins on M4 tracks (0.048 um) centred in the core height.
set ::plan(tag_y) [expr {round((($::plan(core_ly) + $::plan(core_uy) - $::plan(tag_height)) / 2.0) / 0.048) * 0.048}]

set x $::plan(core_lx)
for {set bank 0} {$bank < 4} {incr bank} {
  set ::plan(bank$bank,west_x) $x
  set channel_lx [expr {$x + $::plan(tag_width)}]
  set east_x [snap_up [expr {$channel_lx + $::plan(channel)}] $site_width]
  set ::plan(bank$bank,channel) [list $channel_lx $east_x]
  set ::plan(bank$bank,east_x) $east_x
  set x [snap_up [expr {$east_x + $::plan(tag_width)}] $site_width]
}
set ::plan(tag_row_ux) [expr {$::plan(bank3,east_x) + $::plan(tag_width)}]

# Victim buffer: south-east, pins facing a column of logic along the east edge.
set ::plan(victim_column) $::env(PART_VICTIM_COLUMN)
set ::plan(victim_x) [expr {floor(($::plan(core_ux) - $::plan(victim_column) - $::plan(victim_width)) / $site_width) * $site_width}]
set ::plan(victim_y) [expr {round($::plan(core_ly) / 0.048 + 0.5) * 0.048}]
