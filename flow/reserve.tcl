# reserve every third M7 track for the buses that cross the slice
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0

lassign [$grid getGridPatternX 0] origin count step
for {set track 0} {$track < $count} {incr track 3} {
  set x [expr {$origin + $track * $step}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 920 "M7: $reserved of $count tracks reserved"
