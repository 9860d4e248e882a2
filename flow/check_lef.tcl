set lef_file $::env(CHECK_LEF)
foreach file [list $lef_file $::env(CHECK_ODB)] {
  if {![file readable $file]} {
    puts "FAIL: $file cannot be read"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc microns {shape} {
  global dbu
  if {![llength $shape]} { return none }
  lassign $shape layer x1 y1 x2 y2
  format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]
}

proc to_dbu {value line} {
  global dbu
  set scaled [expr {$value * $dbu}]
  if {abs($scaled - round($scaled)) > 1e-6} {
    puts "FAIL: $value is off the database grid: $line"
    exit 1
  }
  return [expr {round($scaled)}]
}

# abstract, read line by line, stopping at any line of another form
set file [open $lef_file]
set lines [split [read $file] \n]
close $file
set macro ""
set lef_origin {0 0}
set pins {}
set obstructions {}
set pin ""
set section ""
set layer ""
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS$|DATABASE MICRONS|END UNITS$|END LIBRARY$)} $line]} {
  } elseif {[regexp {^MACRO (\S+)$} $line -> name]} {
    set macro $name
  } elseif {[regexp {^(FOREIGN|CLASS|SYMMETRY|SITE) .* ;$} $line]} {
  } elseif {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
    set size [list [to_dbu $width $line] [to_dbu $height $line]]
  } elseif {[regexp {^ORIGIN (\S+) (\S+) ;$} $line -> x y]} {
    set lef_origin [list [to_dbu $x $line] [to_dbu $y $line]]
  } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin {direction "" use SIGNAL shapes {}}
  } elseif {$section eq "pin" && [regexp {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {$section eq "pin" && [regexp {^USE (SIGNAL|POWER|GROUND|CLOCK) ;$} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$section eq "pin" && [regexp {^SHAPE \S+ ;$} $line]} {
  } elseif {[regexp {^PORT$} $line]} {
    set layer ""
  } elseif {$line eq "OBS"} {
    set section obs
    set layer ""
  } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
  } elseif {[regexp {^RECT +(\S+) +(\S+) +(\S+) +(\S+) ;$} $line -> x1 y1 x2 y2] && $layer ne ""} {
    set shape [list $layer [to_dbu $x1 $line] [to_dbu $y1 $line] [to_dbu $x2 $line] [to_dbu $y2 $line]]
    if {$section eq "pin"} {
      dict with pins $pin { lappend shapes $shape }
    } elseif {$section eq "obs"} {
      lappend obstructions $shape
    } else {
      puts "FAIL: a shape outside a pin or the obstruction: $line"
      exit 1
    }
  } elseif {$line eq "END"} {
  } elseif {[regexp {^END (\S+)$} $line -> name]} {
    if {$section eq "pin" && $name eq $pin} {
      set section ""
    } elseif {$name ne $macro} {
      puts "FAIL: END $name closes neither a pin nor the macro"
      exit 1
    }
  } else {
    puts "FAIL: the abstract has a line that is not understood: $line"
    exit 1
  }
}
if {$macro eq "" || ![info exists size] || ![dict size $pins] || ![llength $obstructions]} {
  puts "FAIL: $lef_file has no macro with a size, pins and an obstruction"
  exit 1
}

# die
if {$size ne [list [$die dx] [$die dy]] || $lef_origin ne {0 0}} {
  fail [format "the abstract is %.3f x %.3f um, the die %.3f x %.3f um" [expr {[lindex $size 0] / double($dbu)}] \
    [expr {[lindex $size 1] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}
set left [$die xMin]
set bottom [$die yMin]

# pins: name, direction, use, layers and shapes
set lef_pins $pins
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    fail "$name is in the database but not in the abstract"
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] - $left}] [expr {[$box yMax] - $bottom}]]
    }
  }
  set pin [dict get $pins $name]
  if {[dict get $pin direction] ne [$bterm getIoType]} {
    fail "$name is [dict get $pin direction] in the abstract and [$bterm getIoType] in the database"
  }
  if {[dict get $pin use] ne [$bterm getSigType]} {
    fail "$name is used as [dict get $pin use] in the abstract and [$bterm getSigType] in the database"
  }
  set only_lef [lmap shape [dict get $pin shapes] { if {$shape in $shapes} continue; set shape }]
  set only_db [lmap shape $shapes { if {$shape in [dict get $pin shapes]} continue; set shape }]
  if {[llength $only_lef] || [llength $only_db] || [llength $shapes] != [llength [dict get $pin shapes]]} {
    fail "$name differs in its shapes: [llength [dict get $pin shapes]] in the abstract, [llength $shapes] in the database,\
      [llength $only_lef] only in the abstract ([microns [lindex $only_lef 0]]), [llength $only_db] only in the database\
      ([microns [lindex $only_db 0]])"
  }
  incr compared
  dict unset pins $name
}
foreach name [dict keys $pins] {
  fail "$name is in the abstract but not in the database"
}

# power pins: every M9 strap of the database lies in a pin shape of the abstract on M9
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "the database has no $name net"
    continue
  }
  set pin_shapes {}
  if {[dict exists $lef_pins $name]} {
    foreach shape [dict get $lef_pins $name shapes] {
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq "M9"} { lappend pin_shapes [list [expr {$x1 + $left}] [expr {$y1 + $bottom}] [expr {$x2 + $left}] [expr {$y2 + $bottom}]] }
    }
  }
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      incr straps
      set covered 0
      foreach shape $pin_shapes {
        lassign $shape x1 y1 x2 y2
        if {$x1 <= [$box xMin] && $y1 <= [$box yMin] && $x2 >= [$box xMax] && $y2 >= [$box yMax]} { set covered 1; break }
      }
      if {!$covered} {
        fail [format "the %s strap at x %.3f to %.3f um on M9 is in no %s pin shape" $name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $name]
      }
    }
  }
  if {!$straps} {
    fail "$name has no strap on M9 in the database"
  }
}

# routing layers other than M7 blocked over the whole die
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
  set blocked 0
  foreach shape $obstructions {
    lassign $shape name x1 y1 x2 y2
    if {$name eq $layer && $x1 <= 0 && $y1 <= 0 && $x2 >= [$die dx] && $y2 >= [$die dy]} { set blocked 1 }
  }
  if {!$blocked} {
    fail "$layer is not blocked over the whole die"
  }
}

# reserved M7 tracks, every third from the grid origin, each kept clear by half the wire width and the spacing
set m7 [$tech findLayer M7]
set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set tracks {}
for {set track 0} {$track < $count} {incr track 3} {
  lappend tracks [expr {$origin + $track * $step - $left}]
}
if {![llength $tracks]} {
  puts "FAIL: the database has no M7 tracks"
  exit 1
}

# the database reserves the same tracks
set centres {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} { lappend centres [expr {([$box xMin] + [$box xMax]) / 2 - $left}] }
}
if {[lsort -integer -unique $centres] ne [lsort -integer $tracks]} {
  fail "the database reserves [llength $centres] M7 tracks, not the [llength $tracks] of every third track"
}

# merged x spans of the M7 shapes in the abstract: all of them, and those over the whole height
proc merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x1 x2
    if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x2, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}
set any {}
set whole {}
foreach shape $obstructions {
  lassign $shape layer x1 y1 x2 y2
  if {$layer ne "M7"} continue
  lappend any [list $x1 $x2]
  if {$y1 <= 0 && $y2 >= [$die dy]} { lappend whole [list $x1 $x2] }
}
dict for {name pin} $lef_pins {
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "M7"} { lappend any [list $x1 $x2] }
  }
}
set any [merge $any]
set whole [merge $whole]
set any_starts [lmap span $any {lindex $span 0}]
set whole_starts [lmap span $whole {lindex $span 0}]

# each reserved track open
set open 0
foreach x $tracks {
  set index [lsearch -bisect -integer $any_starts [expr {$x + $clearance - 1}]]
  if {$index >= 0 && [lindex $any $index 1] > $x - $clearance} {
    fail [format "the reserved M7 track at x %.3f um is covered in the abstract" [expr {$x / double($dbu)}]]
  } else {
    incr open
  }
}

# M7 blocked everywhere else
set gaps {}
set x 0
foreach span $whole {
  lassign $span x1 x2
  if {$x1 > $x} { lappend gaps [list $x $x1] }
  set x [expr {max($x, $x2)}]
}
if {$x < [$die dx]} { lappend gaps [list $x [$die dx]] }
foreach gap $gaps {
  lassign $gap x1 x2
  set track [lindex $tracks [lsearch -bisect -integer $tracks [expr {$x1 + $clearance}]]]
  if {$track eq "" || $x1 < $track - $clearance || $x2 > $track + $clearance} {
    fail [format "M7 is open from x %.3f to %.3f um, away from a reserved track" [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
  }
}

# every M7 shape of the layout lies under the abstract's M7 obstruction
proc covered {x1 x2} {
  global whole whole_starts left
  set x1 [expr {$x1 - $left}]
  set x2 [expr {$x2 - $left}]
  set index [lsearch -bisect -integer $whole_starts $x1]
  expr {$index >= 0 && [lindex $whole $index 1] >= $x2}
}
set shapes 0
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      incr shapes
      if {![covered [$box xMin] [$box xMax]]} {
        fail [format "%s has M7 from x %.3f to %.3f um outside the abstract's M7 obstruction" [$net getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
      incr shapes
      if {![covered [$shape xMin] [$shape xMax]]} {
        fail [format "%s has M7 from x %.3f to %.3f um outside the abstract's M7 obstruction" [$net getName] \
          [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
      }
    }
  }
}

puts [format "check_lef: die %.3f x %.3f um, %d pins compared, %d of %d reserved M7 tracks open, %d M7 shapes of the layout checked, %d failures" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $compared $open [llength $tracks] $shapes $failures]
if {!$compared || !$shapes} {
  puts "FAIL: nothing to compare"
  exit 1
}
if {$failures} {
  exit 1
}
puts "check_lef: pass"
