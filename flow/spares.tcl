# spare clusters go in FIRM on legal sites after global placement, so that legalization moves the logic out of
# their way
source $::env(FLOW_DIR)spare_cells.tcl

namespace eval spare {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [$block getDbUnitsPerMicron]
  variable core [$block getCoreArea]

  # rows by lower edge, and the fixed cells (taps) and port registers on each
  variable rows {}
  variable fixed {}
  variable site_width 0
  variable row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend fixed $y [list [$box xMin] [$box xMax]]
    }
  }

  # cluster footprint
  variable width 0
  foreach masters $::spare_rows {
    set row_width 0
    foreach name $masters {
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        utl::error FLW 1001 "spare master $name is not in the library"
      }
      incr row_width [$master getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  variable height [expr {[llength $::spare_rows] * $row_height}]

  proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
  }

  proc is_repeater {inst} {
    regexp {^(BUF|INV)} [[$inst getMaster] getName]
  }

  # registers whose D is on a net, directly or behind the input buffer
  proc loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {$depth > 0 && [is_repeater $inst] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[loads [$output getNet] [expr {$depth - 1}]]
          }
        }
      }
    }
    return $found
  }

  # the register that drives a net, directly or behind the output buffer and an inverter
  proc driver_register {net depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} { return [list $inst] }
      if {$depth > 0 && [is_repeater $inst]} { return [driver_register [[$inst findITerm A] getNet] [expr {$depth - 1}]] }
    }
    return {}
  }

  # each port register, with a margin, blocks the rows it sits on, so that it stays at its pin; the rows already stop
  # at the macros' halos, and the soft blockages over the macro channels stay open to clusters, since only a cluster
  # inside a channel reaches its far end
  set margin [expr {2 * $dbu}]
  set port_registers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [loads $net 1]
    } else {
      set registers [driver_register $net 2]
    }
    foreach inst $registers {
      set box [$inst getBBox]
      set y0 [expr {[$core yMin] + (([$box yMin] - $margin - [$core yMin]) / $row_height) * $row_height}]
      for {set y $y0} {$y < [$box yMax] + $margin} {incr y $row_height} {
        dict lappend fixed $y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
      incr port_registers
    }
  }
  utl::info FLW 1002 "spares: $port_registers port registers kept clear"

  # clusters keep this far apart, so that the logic can flow between them
  variable gap [expr {2 * $dbu}]
  variable placed {}

  proc overlaps {box1 box2} {
    lassign $box1 ax0 ay0 ax1 ay1
    lassign $box2 bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
  }

  # a footprint whose rows all exist over its width, clear of taps, port registers and other clusters
  proc legal {x y} {
    variable rows
    variable fixed
    variable width
    variable height
    variable row_height
    variable placed
    variable gap
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    for {set row_y $y} {$row_y < $y + $height} {incr row_y $row_height} {
      if {![dict exists $rows $row_y]} { return 0 }
      set inside 0
      foreach segment [dict get $rows $row_y] {
        lassign $segment x0 x1
        if {$x >= $x0 && $x + $width <= $x1} { set inside 1 }
      }
      if {!$inside} { return 0 }
      if {[dict exists $fixed $row_y]} {
        foreach segment [dict get $fixed $row_y] {
          lassign $segment x0 x1
          if {$x < $x1 && $x0 < $x + $width} { return 0 }
        }
      }
    }
    lassign $box x0 y0 x1 y1
    set spaced [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    foreach other $placed {
      if {[overlaps $spaced [lrange $other 1 4]]} { return 0 }
    }
    return 1
  }

  # search outward from a wanted centre, in steps of four sites and one row, up to a Manhattan distance
  variable core_rows {}
  foreach y [lsort -integer [dict keys $rows]] { lappend core_rows $y }
  proc nearest_site {cx cy radius} {
    variable site_width
    variable row_height
    variable width
    variable height
    variable core
    set step [expr {4 * $site_width}]
    set x_origin [$core xMin]
    set y_origin [$core yMin]
    set x_want [expr {$cx - $width / 2}]
    set y_want [expr {$cy - $height / 2}]
    set x_base [expr {$x_origin + (($x_want - $x_origin) / $site_width) * $site_width}]
    set y_base [expr {$y_origin + (($y_want - $y_origin) / $row_height) * $row_height}]
    set x_steps [expr {$radius / $step}]
    set y_steps [expr {$radius / $row_height}]
    set candidates {}
    for {set i -$x_steps} {$i <= $x_steps} {incr i} {
      for {set j -$y_steps} {$j <= $y_steps} {incr j} {
        set distance [expr {abs($i * $step) + abs($j * $row_height)}]
        if {$distance <= $radius} { lappend candidates [list $distance $i $j] }
      }
    }
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
      lassign $candidate distance i j
      set x [expr {$x_base + $i * $step}]
      set y [expr {$y_base + $j * $row_height}]
      if {[legal $x $y]} { return [list $x $y] }
    }
    return {}
  }

  proc add_cluster {x y} {
    variable placed
    variable width
    variable height
    lappend placed [list [expr {$x + $width / 2}] $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }

  # staggered grid over the core
  set pitch [expr {round($::spare_pitch_um * $dbu)}]
  set search [expr {$pitch / 2}]
  set row_index 0
  for {set cy [expr {[$core yMin] + $pitch / 2}]} {$cy < [$core yMax]} {incr cy $pitch} {
    set shift [expr {$row_index % 2 ? $pitch : 0}]
    for {set cx [expr {[$core xMin] + $pitch / 2 + $shift}]} {$cx < [$core xMax]} {incr cx [expr {2 * $pitch}]} {
      set site [nearest_site $cx $cy $search]
      if {[llength $site]} { add_cluster {*}$site }
    }
    incr row_index
  }
  set grid_clusters [llength $placed]

  # points of the standard-cell area, every 1 um along every fourth row, that no cluster reaches yet; the wanted
  # reach leaves 1 um for the sampling
  set reach [expr {round(($::spare_reach_um - 1) * $dbu)}]
  proc reaches {cluster x y} {
    variable height
    lassign $cluster cx x0 y0
    expr {abs($x - $cx) + abs($y - ($y0 + $height / 2))}
  }
  set open_points {}
  set row_number 0
  foreach y $core_rows {
    if {[incr row_number] % 4} continue
    set cy [expr {$y + $row_height / 2}]
    foreach segment [dict get $rows $y] {
      lassign $segment x0 x1
      for {set x [expr {$x0 + $dbu / 2}]} {$x < $x1} {incr x $dbu} {
        set covered 0
        foreach cluster $placed {
          if {[reaches $cluster $x $cy] <= $reach} { set covered 1; break }
        }
        if {!$covered} { lappend open_points [list $x $cy] }
      }
    }
  }

  # each gap gets the legal site, within reach of its first open point, that reaches the most open points
  set step [expr {2 * $dbu}]
  while {[llength $open_points]} {
    lassign [lindex $open_points 0] px py
    set best {}
    set best_count 0
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      set span [expr {$reach - abs($dx)}]
      for {set dy -$span} {$dy <= $span} {incr dy $step} {
        set site [nearest_site [expr {$px + $dx}] [expr {$py + $dy}] $step]
        if {![llength $site]} continue
        lassign $site sx sy
        set cluster [list [expr {$sx + $width / 2}] $sx $sy]
        if {[reaches $cluster $px $py] > $reach} continue
        set count 0
        foreach point $open_points {
          if {[reaches $cluster {*}$point] <= $reach} { incr count }
        }
        if {$count > $best_count} {
          set best $site
          set best_count $count
        }
      }
    }
    if {![llength $best]} {
      utl::error FLW 1003 [format "spares: no legal cluster site within reach of (%.1f, %.1f) um" \
        [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    }
    add_cluster {*}$best
    set cluster [lindex $placed end]
    set open_points [lmap point $open_points {
      if {[reaches $cluster {*}$point] <= $reach} continue
      set point
    }]
  }
  # a cluster whose every point another cluster also reaches is taken out again, latest first
  set all_points {}
  set row_number 0
  foreach y $core_rows {
    if {[incr row_number] % 4} continue
    set cy [expr {$y + $row_height / 2}]
    foreach segment [dict get $rows $y] {
      lassign $segment x0 x1
      for {set x [expr {$x0 + $dbu / 2}]} {$x < $x1} {incr x $dbu} {
        lappend all_points [list $x $cy]
      }
    }
  }
  set found [llength $placed]
  for {set index [expr {[llength $placed] - 1}]} {$index >= 0} {incr index -1} {
    set cluster [lindex $placed $index]
    set others [lreplace $placed $index $index]
    set needed 0
    foreach point $all_points {
      if {[reaches $cluster {*}$point] > $reach} continue
      set needed 1
      foreach other $others {
        if {[reaches $other {*}$point] <= $reach} { set needed 0; break }
      }
      if {$needed} break
    }
    if {!$needed} { set placed $others }
  }
  utl::info FLW 1006 "spares: [expr {$found - [llength $placed]}] of $found clusters taken out as redundant"
  utl::info FLW 1004 "spares: [llength $placed] clusters, $grid_clusters on the grid and [expr {[llength $placed] - $grid_clusters}] filling gaps at the keep-outs"

  # cells, ties and the record that later stages are checked against
  variable record {}
  set cluster_index 0
  foreach cluster [lsort -integer -index 2 [lsort -integer -index 1 $placed]] {
    lassign $cluster cx x0 y0
    set prefix [format "spare_%03d" $cluster_index]
    set members {}
    set tie ""
    set row_y $y0
    foreach masters $::spare_rows {
      set orient ""
      foreach segment [dict get $rows $row_y] {
        lassign $segment segment_x0 segment_x1 segment_orient
        if {$x0 >= $segment_x0 && $x0 < $segment_x1} { set orient $segment_orient }
      }
      set x $x0
      foreach name $masters {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master "${prefix}_[llength $members]"]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        if {$name eq $::spare_tie_master} { set tie $inst }
        lappend members $inst
        lappend record [list [$inst getName] $name $x $row_y $orient]
        incr x [$master getWidth]
      }
      incr row_y $row_height
    }
    set tie_net [odb::dbNet_create $block "${prefix}_tie"]
    foreach inst $members {
      if {$inst eq $tie} {
        [$inst findITerm L] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
    }
    incr cluster_index
  }

  # supplies first, since no connection reaches a cell that may not be touched; the tree builder stops on a flop
  # that may not be touched, so only the gates, the tie cells and the tie nets are held
  global_connect
  foreach entry $record {
    set inst [$block findInst [lindex $entry 0]]
    if {![is_register $inst]} { $inst setDoNotTouch 1 }
    set tie_net [$block findNet "[join [lrange [split [lindex $entry 0] _] 0 1] _]_tie"]
    $tie_net setDoNotTouch 1
  }
  odb::dbStringProperty_create $block spare_cells $record
  utl::info FLW 1005 [format "spares: %d cells in %d clusters, %.3f by %.2f um each" [llength $record] $cluster_index \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}
