# LAYOUT PICTURES
# Read from the placed DEF, since this viewer can't read the placement's
# database. Arguments come from the environment: LEF files, DEF, output stem.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible false

# Placement of the top's own cells around the partition column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width $::env(PICTURE_WIDTH_PX) $::env(PICTURE_STEM)_place.png

# Power grid: M7 straps, M8 and M9, in a window where a channel meets the
# east column, with the reserved M7 tracks' blockages
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $::env(PICTURE_GRID_AREA) -width $::env(PICTURE_WIDTH_PX) $::env(PICTURE_STEM)_grid.png
