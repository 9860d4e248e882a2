read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc named_unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^spare_\d+_} $name]} { return spare }
  if {[regexp {^u_(ingress|key_pipe)\.} $name]} { return key }
  if {[regexp {^u_egress\.} $name]} { return result }
  if {[regexp {^g_level\[\d+\]\.u_tree_stage\.} $name]} { return tree }
  if {[regexp {^u_verifier\.} $name]} { return verifier }
  if {[regexp {^u_counters\.} $name]} { return counters }
  if {[regexp {^u_policers\.} $name]} { return policers }
  if {[regexp {^u_(regs|cmd_cdc)\.} $name]} { return registers }
  return ""
}

# drawn instances
set cells {}
set unit [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  lappend cells $inst
  set name [$inst getName]
  set found [named_unit $name]
  if {$found ne ""} {
    dict set unit $inst $found
  } elseif {![regexp {^_\d+_$} $name]} {
    dict set unit $inst other
  }
}

# neighbours over signal nets, leaving out clock and scan pins; nets of more than 32 pins (resets, enables)
# would join every unit they reach, so they are skipped
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
    lappend members [$iterm getInst]
  }
  if {[llength $members] < 2 || [llength $members] > 32} continue
  foreach member $members {
    foreach other $members {
      if {$other ne $member} { dict lappend neighbours $member $other }
    }
  }
}

# logic that synthesis named takes the most common unit among its neighbours, in rounds outward from the named
# registers. Repair and hold buffers pass a unit on in the same way but are drawn as other.
set carried [dict create]
dict for {inst found} $unit {
  if {$found ne "other"} { dict set carried $inst $found }
}
set open {}
foreach inst $cells {
  if {![dict exists $carried $inst] && [dict exists $neighbours $inst]} { lappend open $inst }
}
for {set round 0} {$round < 64 && [llength $open]} {incr round} {
  set assigned {}
  set waiting {}
  foreach inst $open {
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $carried $other]} { dict incr votes [dict get $carried $other] }
    }
    if {![dict size $votes]} {
      lappend waiting $inst
      continue
    }
    lappend assigned $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
  }
  if {![llength $assigned]} break
  dict for {inst found} $assigned { dict set carried $inst $found }
  set open $waiting
}
set inferred 0
foreach inst $cells {
  if {[dict exists $unit $inst]} continue
  if {[dict exists $carried $inst]} {
    dict set unit $inst [dict get $carried $inst]
    incr inferred
  } else {
    dict set unit $inst other
  }
}

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / $::dbu}]}
}

set out [open $::env(UNIT_MAP) w]
puts $out [join {name master kind unit x0 y0 x1 y1} \t]
puts $out [join [list die - die - {*}[microns [$block getDieArea]]] \t]
set counts [dict create]
foreach inst $cells {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set name [string map {\\ {}} [$inst getName]]
  puts $out [join [list $name [$master getName] $kind [dict get $unit $inst] {*}[microns [$inst getBBox]]] \t]
  dict incr counts [dict get $unit $inst]
}
close $out

puts "unit map: [llength $cells] instances, $inferred given a unit by their connections"
foreach found [lsort [dict keys $counts]] {
  puts [format "  %-10s %6d" $found [dict get $counts $found]]
}
