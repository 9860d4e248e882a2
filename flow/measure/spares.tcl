source $::env(FLOW_DIR)spare_cells.tcl
# typical libraries for the spares' leakage, on request; they must come before the database
if {[info exists ::env(SPARE_LEAKAGE_LIBS)]} {
  foreach lib $::env(SPARE_LEAKAGE_LIBS) { read_liberty $lib }
}
read_db $::env(MEASURE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set figures {}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc figure {line} {
  global figures
  puts $line
  lappend figures $line
}

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# the record that the placement stage wrote
set property [odb::dbStringProperty_find $block spare_cells]
if {$property eq "NULL"} {
  puts "FAIL: $::env(MEASURE_ODB) holds no spare record"
  exit 1
}
set record [$property getValue]
set mix {}
foreach masters $::spare_rows {
  foreach name $masters { dict incr mix $name }
}
set cluster_size [tcl::mathop::+ {*}[dict values $mix]]
if {![llength $record] || [llength $record] % $cluster_size} {
  fail "the record holds [llength $record] spares, not whole clusters of $cluster_size"
}

# every recorded spare in place, with its master, location and orientation
set members {}
set broken {}
foreach entry $record {
  lassign $entry name master x y orient
  if {![regexp {^(spare_\d+)_\d+$} $name -> cluster]} {
    fail "record entry '$name' is not a spare's name"
    continue
  }
  dict lappend members $cluster $name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name ($master) is gone"
    dict set broken $cluster 1
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "spare $name is [[$inst getMaster] getName], placed as $master"
    dict set broken $cluster 1
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    fail "spare $name moved from ([um $x], [um $y]) $orient to ([um $now_x], [um $now_y]) [$inst getOrient]"
    dict set broken $cluster 1
  }
}
set recorded [dict create {*}[concat {*}[lmap entry $record {list [lindex $entry 0] 1}]]]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $recorded [$inst getName]]} {
    fail "[$inst getName] is named as a spare but was not placed as one"
  }
}

# supplies on their nets; each input on the cluster's tie net, which its tie cell alone drives and only its own
# cells load; outputs open; the gates and the tie cell held against repair
dict for {cluster names} $members {
  set tie_net [$block findNet ${cluster}_tie]
  if {$tie_net eq "NULL"} {
    fail "cluster $cluster has no tie net"
    dict set broken $cluster 1
    continue
  }
  foreach iterm [$tie_net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![string match ${cluster}_* $owner]} {
      fail "tie net ${cluster}_tie also reaches $owner/[[$iterm getMTerm] getName]"
      dict set broken $cluster 1
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    fail "tie net ${cluster}_tie reaches a port"
    dict set broken $cluster 1
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {$master ne $::spare_tie_master && ![string match SDF* $master] && ![$inst isDoNotTouch]} {
      fail "spare $name ($master) is not dont_touch"
      dict set broken $cluster 1
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
          fail "supply pin $name/[$mterm getName] is not on a $type net"
          dict set broken $cluster 1
        }
        continue
      }
      set net [$iterm getNet]
      set pin "$name/[$mterm getName]"
      if {$master eq $::spare_tie_master} {
        if {[$mterm getIoType] eq "OUTPUT" && $net ne $tie_net} {
          fail "tie cell output $pin is not on ${cluster}_tie"
          dict set broken $cluster 1
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$net ne $tie_net} {
          fail "input $pin is [expr {$net eq "NULL" ? "open" : "on [$net getName]"}], not tied"
          dict set broken $cluster 1
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        fail "output $pin drives [$net getName]"
        dict set broken $cluster 1
      }
    }
  }
}

# counts by type over whole clusters, and their centres
set whole {}
set counts {}
dict for {cluster names} $members {
  if {[dict exists $broken $cluster]} continue
  set x0 ""
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    dict incr counts [[[$block findInst $name] getMaster] getName]
  }
  lappend whole [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
figure "spare clusters [llength $whole] whole of [dict size $members]"
foreach master [lsort [dict keys $mix]] {
  set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  figure "spare $master $count"
  if {$count != [dict get $mix $master] * [dict size $members]} {
    fail "$count whole spares of $master, [expr {[dict get $mix $master] * [dict size $members]}] placed"
  }
}

# reach: every 1 um along the middle of every row, the Manhattan distance to the nearest whole cluster's centre
set worst 0
set worst_point {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $dbu / 2}]} {$x < [$box xMax]} {incr x $dbu} {
    set best ""
    foreach centre $whole {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best eq ""} { set best inf }
    if {$best > $worst} {
      set worst $best
      set worst_point [list $x $y]
    }
  }
}
if {$worst eq "inf"} {
  fail "no whole spare cluster"
} else {
  figure "spare reach worst [um $worst] um at ([um [lindex $worst_point 0]], [um [lindex $worst_point 1]]) um"
  if {$worst > $::spare_reach_um * $dbu} {
    fail "the point ([um [lindex $worst_point 0]], [um [lindex $worst_point 1]]) um is [um $worst] um from a whole cluster, over $::spare_reach_um um"
  }
}

# area: the spares against every standard cell but fillers, decaps and taps; the limit is judged on the routed
# database, since hold buffers and the tree come later
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 100.0}]
figure [format "spare area %.1f um2 of %.1f um2 standard cells, %.2f%%" $spare_area $cell_area $share]
if {[info exists ::env(SPARE_AREA_LIMIT)] && $share > $::env(SPARE_AREA_LIMIT)} {
  fail [format "spares take %.2f%% of the standard-cell area, over %s%%" $share $::env(SPARE_AREA_LIMIT)]
}

# leakage at the typical corner, with every input at its tie level
if {[info exists ::env(SPARE_LEAKAGE_LIBS)]} {
  sta::redirect_string_begin
  report_power -instances [get_cells spare_*] -digits 9
  set report [sta::redirect_string_end]
  set leakage 0
  set listed 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching leak total name]} {
      set leakage [expr {$leakage + $leak}]
      incr listed
    }
  }
  if {$listed != [llength $record]} {
    fail "the power report lists $listed of [llength $record] spares"
  }
  figure [format "spare leakage %.3f uW at the typical corner" [expr {$leakage * 1e6}]]
}

if {[info exists ::env(MEASURE_OUT)]} {
  set out [open $::env(MEASURE_OUT) w]
  puts $out [join $figures \n]
  close $out
}
if {$failures} {
  puts "spares: $failures failures"
  exit 1
}
puts "spares: clean"
