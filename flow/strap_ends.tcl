# The grid's M7 straps stop flush with the M8 straps along the core's south and north edges, so the last row of
# V7 cuts in those M7-to-M8 via arrays has 4 nm of M7 beyond it, where the kit's deck wants 11 nm on two opposite
# sides (V7.M7.EN.1). Each such strap end is lengthened by 20 nm, away from the core; nothing else lies there.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set extension 20
set lengthened 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    # the edges of the M7-to-M8 via arrays
    set via_ends {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via7_8_* [[$box getBlockVia] getName]]} {
        dict set via_ends [list [$box xMin] [$box yMin]] 1
        dict set via_ends [list [$box xMin] [$box yMax]] 1
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
      # a via array over a 32 nm strap starts 11 nm to its west
      set via_x [expr {$x1 - 11}]
      set low [dict exists $via_ends [list $via_x $y1]]
      set high [dict exists $via_ends [list $via_x $y2]]
      if {!$low && !$high} continue
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 $x1 [expr {$low ? $y1 - $extension : $y1}] $x2 [expr {$high ? $y2 + $extension : $y2}] $shape
      incr lengthened
    }
  }
}
utl::info FLW 991 "$lengthened M7 strap ends lengthened by $extension nm"
