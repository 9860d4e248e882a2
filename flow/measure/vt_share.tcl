read_db $::env(MEASURE_ODB)

# the specification's limit on SLVT cells
set limit 32.0

set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "FAIL: [$inst getName] is a [$master getName], of no known threshold"
    exit 1
  }
  dict incr flavours $flavour
  incr cells
}
if {!$cells} {
  puts "FAIL: no standard cells in $::env(MEASURE_ODB)"
  exit 1
}

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $share]
set failed 0
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.1f%% is over %.0f%%" $share $limit]
  set failed 1
}

# the release bar on the standard-cell count
if {$cells > $::env(CELL_LIMIT)} {
  puts "FAIL: $cells standard cells, over $::env(CELL_LIMIT)"
  set failed 1
}
if {$failed} { exit 1 }
puts "vt_share: pass"
