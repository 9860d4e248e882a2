read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.6) > 0.01} {
  fail [format "die aspect %.3f, planned 1.6" $aspect]
}

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
if {abs($utilization - 53.0) > 1.5} {
  fail [format "utilization %.1f%%, planned 53%%" $utilization]
}

# macros: orientation and place by role
proc macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [plain [$inst getName]]]} {
      return $inst
    }
  }
  fail "no macro matches $pattern"
  return ""
}

proc expect {inst orientation where} {
  if {$inst eq ""} return
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$inst getOrient] ne $orientation} {
    fail "[plain [$inst getName]] is [$inst getOrient], planned $orientation"
  }
  foreach side $where {
    # flush to within one M4 track, since macros sit on the track pitch
    switch $side {
      north { set ok [expr {[$core yMax] - [$box yMax] < 48 && [$box yMax] <= [$core yMax]}] }
      south { set ok [expr {[$box yMin] - [$core yMin] < 48 && [$box yMin] >= [$core yMin]}] }
      east { set ok [expr {[$core xMax] - [$box xMax] < 48 && [$box xMax] <= [$core xMax]}] }
      west { set ok [expr {[$box xMin] - [$core xMin] < 48 && [$box xMin] >= [$core xMin]}] }
    }
    if {!$ok} {
      fail "[plain [$inst getName]] is not flush with the $side edge"
    }
  }
}

# tree levels in facing pairs on the north edge, an odd last level south beside bank A
set tree {}
set levels 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr levels
  }
}
if {$levels < 3 || $levels > 5} {
  fail "$levels tree level macros, planned 3 to 5"
}
for {set level 1} {$level <= $levels} {incr level} {
  lappend tree [macro "^g_level\\\[$level\\\]\\.u_tree_stage\\..*u_macro\$"]
}
set level 0
foreach inst $tree {
  incr level
  if {$level == $levels && $levels % 2 == 1} {
    set orientation MY
    set where south
  } else {
    set orientation [expr {$level % 2 == 1 ? "MY" : "R0"}]
    set where [expr {$level == 1 ? "north west" : "north"}]
  }
  if {$inst ne ""} {
    expect $inst $orientation $where
  }
}
if {$levels % 2 == 1} {
  set tree [lrange $tree 0 end-1]
}
set previous ""
foreach inst $tree {
  if {$previous ne "" && $inst ne "" && [[$inst getBBox] xMin] <= [[$previous getBBox] xMax]} {
    fail "tree levels are not in order from west to east"
  }
  set previous $inst
}

set rules {}
foreach name {a_low a_high b_low b_high} orientation {MY R0 MY R0} {
  set inst [macro "^u_verifier\\.u_sram_${name}\\..*u_macro\$"]
  expect $inst $orientation south
  lappend rules $inst
}
foreach rule $rules {
  foreach level $tree {
    if {$rule eq "" || $level eq ""} continue
    set rule_box [$rule getBBox]
    set level_box [$level getBBox]
    if {[$rule_box xMin] < [$level_box xMax] && [$level_box xMin] < [$rule_box xMax]} {
      fail "[plain [$rule getName]] shares a column with [plain [$level getName]]"
    }
  }
}
if {[lindex $rules 1] ne "" && [lindex $rules 2] ne "" && [[lindex $rules 2] getBBox] ne "" &&
    [[[lindex $rules 2] getBBox] xMin] <= [[[lindex $rules 1] getBBox] xMax]} {
  fail "rule bank B is not east of bank A"
}

foreach index {0 1 2 3} orientation {MY R0 MY R0} where {north {north east} south {south east}} {
  expect [macro "^u_counters\\.g_sram\\\[$index\\\]\\..*u_macro\$"] $orientation $where
}
set policer [macro {^u_policers\..*u_macro$}]
expect $policer R0 east
set upper [macro {^u_counters\.g_sram\[1\]\..*u_macro$}]
set lower [macro {^u_counters\.g_sram\[3\]\..*u_macro$}]
if {$policer ne "" && $upper ne "" && $lower ne ""} {
  if {[[$policer getBBox] yMax] >= [[$upper getBBox] yMin] || [[$policer getBBox] yMin] <= [[$lower getBBox] yMax]} {
    fail "the policer is not between the counter pairs"
  }
}

# keep-outs: no row within the halo of a macro, and a soft blockage in front of every pin edge
set halo [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [plain [$inst getName]]"
      break
    }
  }
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage isSoft] && [$blockage_box xMin] <= $pin_x && $pin_x <= [$blockage_box xMax] &&
        [$blockage_box yMin] < [$box yMax] && [$box yMin] < [$blockage_box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no soft blockage in front of the pins of [plain [$inst getName]]"
  }
}

# rows
set site_rows 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] < [$core xMin] || [$row_box xMax] > [$core xMax] || [$row_box yMin] < [$core yMin] || [$row_box yMax] > [$core yMax]} {
    fail "row [$row getName] lies outside the core"
  }
  if {[[$row getSite] getName] eq "asap7sc7p5t"} {
    incr site_rows
  }
}
if {!$site_rows} {
  fail "no placement rows of site asap7sc7p5t"
}

# pins by edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    key_* { set side west }
    res_* { set side east }
    default { set side south }
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      switch $side {
        west { set ok [expr {[$box xMin] == [$die xMin]}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$ok} {
        fail "pin $name is not on the $side edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
    }
  }
  if {!$placed} {
    fail "pin $name is not placed"
  }
}

# routing layers: signals up to M7, M8 and M9 for the grid only
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ne "M2"} {
  fail "signal routing is $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned M2 to M7"
}
set routing [open $::env(FASTROUTE_TCL)]
set settings [read $routing]
close $routing
if {![regexp -line {^set_routing_layers -signal M2-M7 -clock M4-M7$} $settings]} {
  fail "$::env(FASTROUTE_TCL) does not hold signals and clocks to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > 7} {
        fail "signal net [$net getName] has a wire on [[$wire getTechLayer] getName]"
      }
    }
  }
}
foreach layer_name {M8 M9} {
  set straps 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
          incr straps
        }
      }
    }
  }
  if {!$straps} {
    fail "no supply straps on $layer_name"
  }
}

# the M7 reservation: an obstruction on every third track over the whole die, and no strap on a reserved track
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    fail "M7 obstruction at x [um [$box xMin]] does not span the die"
  }
  set track [expr {(([$box xMin] + [$box xMax]) / 2 - $origin) / double($step)}]
  if {$track != int($track) || int($track) % 3} {
    fail "M7 obstruction at x [um [$box xMin]] is not on a reserved track"
  }
  lappend reserved [expr {int($track)}]
}
set expected [expr {($count + 2) / 3}]
if {[llength [lsort -unique $reserved]] != $expected} {
  fail "[llength [lsort -unique $reserved]] M7 tracks reserved, planned $expected"
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      set first [expr {int(ceil(double([$wire xMin] - $origin) / $step))}]
      set last [expr {int(floor(double([$wire xMax] - $origin) / $step))}]
      for {set track $first} {$track <= $last} {incr track} {
        if {$track % 3 == 0} {
          fail "$net_name strap at x [um [$wire xMin]] covers reserved M7 track $track"
        }
      }
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
