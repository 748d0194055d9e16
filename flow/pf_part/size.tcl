# CORE SIZE
# Cell area is counted as the floorplan counts it: every instance of the
# netlist, macros included, over the core area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set margin_x $::env(PART_CORE_MARGIN_X)
set margin_y $::env(PART_CORE_MARGIN_Y)
set die_height $::env(PART_DIE_HEIGHT)
set core_height [expr {$die_height - 2 * $margin_y}]

if { [env_var_exists_and_non_empty PART_DIE_WIDTH] } {
  set die_width $::env(PART_DIE_WIDTH)
} else {
  # Round the core up to a whole step of sites and M5 tracks.
  set step 0.432
  set core_width [expr {$instance_area / ($::env(PART_UTILIZATION) / 100.0) / $core_height}]
  set core_width [expr {ceil($core_width / $step) * $step}]
  set die_width [expr {$core_width + 2 * $margin_x}]
}
set core_width [expr {$die_width - 2 * $margin_x}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set utilization [expr {100.0 * $instance_area / ($core_width * $core_height)}]
puts [format "Partition size: netlist area %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $instance_area $die_width $die_height $utilization]
