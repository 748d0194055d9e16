# ROUTED TOP PICTURES
# Cells with the signal and clock wires of the final DEF, drawn by the GUI's
# offscreen view: the whole top, and a window where the partitions' victim
# buses enter the crossbar at mid-height. Supply straps are left out, since
# they would cover the signal layers, and the window leaves out M7 as well,
# which covers the east column.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach control {"Layers/*" "Nets/Signal" "Nets/Clock" "Misc/Detailed view" "Misc/Scale bar"} {
  gui::set_display_controls $control visible true
}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/*" "Tracks/*" "Blockages/*"} {
  gui::set_display_controls $control visible false
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(PICTURE_WIDTH_PX) $::env(PICTURE_STEM)_routed.png
gui::set_display_controls "Layers/M7" visible false
save_image -area $::env(PICTURE_DETAIL_AREA) -width $::env(PICTURE_WIDTH_PX) $::env(PICTURE_STEM)_routed_detail.png
