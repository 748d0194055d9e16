# M7 RESERVATION
# The chiplet's fabric owns one M7 track in three over the whole outline. A
# routing blockage of one wire width sits on each of those tracks, so the
# neighbouring tracks stay usable at the normal spacing. The phase picks
# which track of three is the fabric's and must match the chiplet's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin count step
set half_width [expr {[$m7 getWidth] / 2}]
set phase 0
set die [$block getDieArea]

set reserved 0
for {set track $phase} {$track < $count} {incr track 3} {
  set x [expr {$origin + $track * $step}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts [format "M7 reservation: %d of %d tracks (every third from track %d, pitch %.3f um)" \
  $reserved $count $phase [expr {double($step) / $dbu}]]
