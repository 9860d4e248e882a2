read_db $::env(MEASURE_ODB)

set ceiling $::env(UTILIZATION_LIMIT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]

puts [format "%s: cells, taps and macros %.0f um2 over a core of %.0f um2, utilization %.1f%%" \
  [file tail $::env(MEASURE_ODB)] $area $core_area $utilization]
if {$unplaced} {
  puts "FAIL: $unplaced instances are not placed"
  exit 1
}
if {$utilization > $ceiling} {
  puts [format "FAIL: utilization %.1f%% is over %.1f%%" $utilization $ceiling]
  exit 1
}
puts "utilization: pass"
