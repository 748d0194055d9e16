# LAYOUT PICTURE
# Reads a DEF with the kit's and the macros' LEFs and writes a PNG.
# Environment: PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH, PICTURE_MODE
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display groups differ between versions, so a missing one is passed over.
proc show { control visible } {
  if { [catch { gui::set_display_controls $control visible $visible } message] } {
    puts "picture: no display control $control"
  }
}

show "Layers/*" true
show "Nets/Signal" false
show "Nets/Clock" false
show "Nets/Power" false
show "Nets/Ground" false
show "Instances/Physical/*" false
show "Tracks/*" false
# Small pictures drop cells narrower than a pixel unless drawn in detail.
show "Misc/Detailed view" true

switch $::env(PICTURE_MODE) {
  cells {
    show "Layers/*" false
  }
  grid {
    show "Nets/Power" true
    show "Nets/Ground" true
  }
  density {
    show "Layers/*" false
    show "Heat Maps/Placement Density" true
  }
}

# Without an area the offscreen view has no size and writes nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
