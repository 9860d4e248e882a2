read_db $::env(MEASURE_ODB)

source [file join [file dirname [info script]] hold_classes.tcl]

set classes [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set labels {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach out [signal_iterms $current out] {
      foreach sink [[$out getNet] getITerms] {
        if {$sink eq $out || ![$sink isInputSignal]} continue
        if {[is_hold [$sink getInst]]} {
          lappend queue [$sink getInst]
        } else {
          foreach end [end_points $sink] { lappend labels [classify $end] }
        }
      }
      if {[llength [[$out getNet] getBTerms]]} { lappend labels "output port" }
    }
  }
  set labels [lsort -unique $labels]
  if {[llength $labels] == 1} {
    dict incr classes [lindex $labels 0]
  } elseif {[llength $labels] == 0} {
    dict incr classes "no load"
  } else {
    dict incr classes "shared: [join $labels { and }]"
  }
}

if {!$total} {
  puts "FAIL: no hold buffers in $::env(MEASURE_ODB)"
  exit 1
}
puts [format "hold buffers %d of %d instances" $total [llength [[ord::get_db_block] getInsts]]]
# the release bar on the hold buffers' count
set over [expr {$total > $::env(HOLD_BUFFER_LIMIT)}]
if {$over} {
  puts "FAIL: $total hold buffers, over $::env(HOLD_BUFFER_LIMIT)"
}
foreach class [lsort [dict keys $classes]] {
  set count [dict get $classes $class]
  puts [format "%-60s %6d %5.1f%%" $class $count [expr {100.0 * $count / $total}]]
}

# scan links: hold buffers between a chain element and the next scan input, by whether both share a clock leaf
set links [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_hold $driver]} break
    incr buffers
    set net [[lindex [signal_iterms $driver in] 0] getNet]
  }
  if {$driver eq "" || ![is_register $driver]} {
    set relation "from a port buffer or latch"
  } elseif {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    set relation "within one clock leaf"
  } else {
    set relation "between clock leaves"
  }
  dict lappend links $relation $buffers
}
foreach relation [lsort [dict keys $links]] {
  set counts [dict get $links $relation]
  set sum [tcl::mathop::+ 0 {*}$counts]
  puts [format "scan links %-28s %5d links, %5d hold buffers, %.2f a link" $relation [llength $counts] $sum \
    [expr {double($sum) / [llength $counts]}]]
}

if {$over} { exit 1 }
puts "hold_buffers: pass"
