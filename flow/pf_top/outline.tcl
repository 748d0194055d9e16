source $::env(TOP_FLOW_DIR)/plan.tcl

# OUTLINE
set margin $::plan(margin)
set ::env(DIE_AREA) [list 0 0 $::plan(die_w) $::plan(die_h)]
set ::env(CORE_AREA) [list $margin $margin [expr {$::plan(die_w) - $margin}] [expr {$::plan(die_h) - $margin}]]

puts [format "Top outline %.3f x %.3f um: west column %.3f, partitions %.3f x %.3f, east column %.3f" \
  $::plan(die_w) $::plan(die_h) $::plan(west_w) $::plan(part_w) $::plan(part_h) $::plan(east_w)]
puts [format "Strips: north %.3f, south %.3f um" $::plan(north_h) $::plan(south_h)]
for {set row 0} {$row < 7} {incr row} {
  puts [format "Channel below row %d: %.3f um" $row $::plan(channel,$row)]
}
puts "Mirrored rows keep $::plan(mx_layer) on track (partition pins: M4 $::plan(pin_count,M4), M6 $::plan(pin_count,M6))"
