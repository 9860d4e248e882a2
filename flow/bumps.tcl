read_db $::env(BUMP_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0
set first [expr {double($::env(BUMP_OFFSET))}]

# M9 straps of each supply
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
}

# bumps alternate VDD and VSS in both directions; each feeds the straps of its net under its pad
set sources {VDD {} VSS {}}
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
for {set column 0} {$first + $column * $pitch < $die_width} {incr column} {
  for {set row 0} {$first + $row * $pitch < $die_height} {incr row} {
    set x [expr {$first + $column * $pitch}]
    set y [expr {$first + $row * $pitch}]
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 x2 y1 y2
      set centre [expr {($x1 + $x2) / 2.0 / $dbu}]
      if {abs($centre - $x) <= $pad / 2 && $y1 <= $y * $dbu && $y * $dbu <= $y2} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre $y]
      }
    }
  }
}

set out [open $::env(BUMP_FILE) w]
puts $out "# written by flow/bumps.tcl from the M9 straps of the floorplan, bumps from $first um"
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $out "$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $out
utl::info FLW 950 "bumps from $first um: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS source points"
