read_db $::env(BUMP_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0
set first_x [expr {double($::env(BUMP_OFFSET))}]
set first_y $first_x
set first_net VDD
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Slice N of a row of abutted slices whose slice 0 sees the map above: its first bump column is the array's first
# at or beyond N die widths, and that column's bump on the first row is VSS where the column is odd.
if {[info exists ::env(BUMP_SLICE)]} {
  set origin [expr {$::env(BUMP_SLICE) * $die_width}]
  set column [expr {int(ceil(($origin - $first_x) / $pitch))}]
  set first_x [expr {$first_x + $column * $pitch - $origin}]
  set first_net [expr {$column % 2 ? "VSS" : "VDD"}]
}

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

# bumps alternate VDD and VSS in both directions; each pad feeds the straps of its net beneath it over its whole
# length, and signoff takes each source point as a square of the strap's width
set sources {VDD {} VSS {}}
# a bump whose pad reaches over the die's edge feeds the straps beneath that part of its pad
set first_column [expr {int(ceil((-$pad / 2 - $first_x) / $pitch))}]
set first_row [expr {int(ceil((-$pad / 2 - $first_y) / $pitch))}]
set other_net [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]
for {set column $first_column} {$first_x + $column * $pitch - $pad / 2 < $die_width} {incr column} {
  for {set row $first_row} {$first_y + $row * $pitch - $pad / 2 < $die_height} {incr row} {
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set net_name [expr {($column + $row) % 2 ? $other_net : $first_net}]
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 x2 y1 y2
      set centre [expr {($x1 + $x2) / 2.0 / $dbu}]
      if {abs($centre - $x) > $pad / 2} continue
      # points one strap width apart along the strap, over the part of the pad that lies on it
      set width [expr {($x2 - $x1) / double($dbu)}]
      set low [expr {max($y - $pad / 2, $y1 / double($dbu)) + $width / 2}]
      set high [expr {min($y + $pad / 2, $y2 / double($dbu)) - $width / 2}]
      for {set point $low} {$point <= $high + 1e-6} {set point [expr {$point + $width}]} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre $point]
      }
    }
  }
}

set out [open $::env(BUMP_FILE) w]
puts $out [format "# written by flow/bumps.tcl from the M9 straps of the floorplan, a %s bump at %.3f, %.3f um" $first_net $first_x $first_y]
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $out "$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $out
utl::info FLW 950 [format "%s bump at %.3f, %.3f um: %d VDD and %d VSS source points" $first_net $first_x $first_y \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
