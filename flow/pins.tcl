global dbu pin_depth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_depth 0.192

# stretches of a die edge that no macro next to it shadows
proc free_spans {edge} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set vertical [expr {$edge in {west east}}]
  set low [expr {$vertical ? [$core yMin] : [$core xMin]}]
  set high [expr {$vertical ? [$core yMax] : [$core xMax]}]
  set near [expr {2 * $::dbu}]
  set shadows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $edge {
      west { set touches [expr {[$box xMin] - [$core xMin] < $near}] }
      east { set touches [expr {[$core xMax] - [$box xMax] < $near}] }
      south { set touches [expr {[$box yMin] - [$core yMin] < $near}] }
    }
    if {!$touches} continue
    if {$vertical} {
      lappend shadows [list [expr {[$box yMin] - $near}] [expr {[$box yMax] + $near}]]
    } else {
      lappend shadows [list [expr {[$box xMin] - $near}] [expr {[$box xMax] + $near}]]
    }
  }
  # a stretch shorter than this is a macro channel, kept for the macros' own pins and hold buffers
  set shortest [expr {15 * $::dbu}]
  set spans {}
  set start [expr {$low + $near}]
  lappend shadows [list [expr {$high - $near}] $high]
  foreach shadow [lsort -integer -index 0 $shadows] {
    lassign $shadow from to
    if {$from - $start >= $shortest} { lappend spans [list $start $from] }
    set start [expr {max($start, $to)}]
  }
  return $spans
}

# spread the ports evenly over the free stretches of an edge, in the order given, on the layer's tracks
proc place_edge_pins {edge layer_name ports} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge in {west east}}]
  if {$vertical} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set spans [free_spans $edge]
  set total 0
  foreach span $spans { set total [expr {$total + [lindex $span 1] - [lindex $span 0]}] }
  set pitch [expr {double($total) / ([llength $ports] + 1)}]
  if {$pitch < 2 * $step} {
    utl::error FLW 940 "$edge edge: [llength $ports] pins need more than the free [expr {$total / $::dbu}] um"
  }

  set die [$block getDieArea]
  set offset $pitch
  set index 0
  foreach span $spans {
    lassign $span from to
    while {$index < [llength $ports] && $from + $offset < $to} {
      set along [expr {$origin + round(($from + $offset - $origin) / double($step)) * $step}]
      set port [lindex $ports $index]
      set depth [expr {$::pin_depth}]
      set width [expr {[$layer getWidth] / double($::dbu)}]
      switch $edge {
        west { place_pin -pin_name $port -layer $layer_name -location [list [expr {[$die xMin] / double($::dbu)}] [expr {$along / double($::dbu)}]] -pin_size [list $depth $width] -force_to_die_boundary }
        east { place_pin -pin_name $port -layer $layer_name -location [list [expr {[$die xMax] / double($::dbu)}] [expr {$along / double($::dbu)}]] -pin_size [list $depth $width] -force_to_die_boundary }
        south { place_pin -pin_name $port -layer $layer_name -location [list [expr {$along / double($::dbu)}] [expr {[$die yMin] / double($::dbu)}]] -pin_size [list $width $depth] -force_to_die_boundary }
      }
      set offset [expr {$offset + $pitch}]
      incr index
    }
    set offset [expr {$offset - ($to - $from)}]
  }
}

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] ne "POWER" && [[$bterm getNet] getSigType] ne "GROUND"} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 941 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# key ingress on the west edge, result on the east edge
place_edge_pins west M4 [ports key_valid key_ready key_handle* key_data*]
place_edge_pins east M4 [ports res_valid res_data*]

# register port, clocks, resets and scan on the south edge
place_edge_pins south M5 [ports reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* \
  rst_reg_n clk_reg clk_core rst_core_n scan_en scan_in* scan_out*]
