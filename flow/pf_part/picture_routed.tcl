# ROUTED PARTITION PICTURE
# Cells with the signal and clock wires of the routed DEF, written as a PNG
# by the GUI's offscreen view. The supply straps are left out, since they
# would cover the signal layers.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach control {"Layers/*" "Nets/Signal" "Nets/Clock" "Misc/Detailed view"} {
  gui::set_display_controls $control visible true
}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/*" "Tracks/*"} {
  gui::set_display_controls $control visible false
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
