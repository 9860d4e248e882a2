# the tree as built, timed with its own arrivals; the port budgets are read once it is balanced below
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins over the typical slew limit: on each net, those pins get a buffer of their own at their centre. Slew
# on these wires is much the same at every corner, so the limit is checked at the slow one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit 55
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slow_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[get_property [sta::find_pin $name] slew_max] > $slew_limit} {
      lappend slow_pins [list $name {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {![llength $slow_pins]} continue
  set center_x [expr {[tcl::mathop::+ {*}[lmap pin $slow_pins {lindex $pin 1}]] / double([llength $slow_pins] * $dbu)}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap pin $slow_pins {lindex $pin 2}]] / double([llength $slow_pins] * $dbu)}]
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [lmap pin $slow_pins {sta::find_pin [lindex $pin 0]}] \
    -location [list $center_x $center_y] -buffer_name clkbuf_split_$split -net_name clknet_split_$split
  utl::info FLW 974 "[$net getName]: [llength $slow_pins] clock pins over $slew_limit ps moved to clkbuf_split_$split"
  incr split
}
estimate_parasitics -placement

# The tree builder balances gated branches coarsely. On whole run 8 the small gated branches sat up to 11 buffers
# deep and 77 ps after the mean at the slow corner, while the large key-pipeline branches ran about 36 ps early
# and were then delayed by two buffers on each of their leaves. Each clock gate, and each ungated buffer that
# drives registers, is therefore hung on the inner net of the ungated tree whose arrival brings its registers to
# the mean; a branch still early gets buffers at its head, and the buffers left without a load go.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]

# the clock port that reaches a net through buffers alone; a gated branch has none
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc arrival_at {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} { return "" }
  return [dict get $arrivals $clock $corner]
}

# tree nets: buffer outputs on the way from a clock port to register clock pins or clock gates; with inner, only
# the nets that drive buffers and gates alone, so that a gate hung there moves no register's arrival
proc tree_feeds {block corner {inner 0}} {
  sta::worst_slack_cmd max
  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    if {[string match clkbuf_sram_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {$inner} {
      set loads [lmap iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal] || [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
      }]
      if {[llength $loads]} continue
    }
    set clock [tree_root [$output getNet]]
    if {$clock eq ""} continue
    set arrival [arrival_at [sta::find_pin "[$inst getName]/Y"] $clock $corner]
    if {$arrival eq ""} continue
    dict lappend feeds $clock [list [$output getNet] [$inst getLocation] $arrival]
  }
  return $feeds
}

# true where the first count numbers of one list sort ahead of the other's
proc ranks_before {first second count} {
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $first $index] < [lindex $second $index]} { return 1 }
    if {[lindex $first $index] > [lindex $second $index]} { return 0 }
  }
  return 0
}

proc center_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A head behind a repeater that clock-net repair put on a long wire is taken at the repeater, with any other head
# behind it, so that the balance can move the repeater. On the placement of whole runs 13 and 14 the ungated head
# of the command synchronizers hung 129 um from such a repeater, and from every feed within reach, about 56 ps
# after the mean.
proc chain_top {head} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [[$head getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match wire* [$driver getName]]} { return $head }
    set head [$driver findITerm A]
  }
  return $head
}

# branch heads: each clock gate, and each buffer of the ungated tree that drives registers; a head's registers are
# those on its own branch, down to the next gate
proc branch_head {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [chain_top [$driver findITerm CLK]] }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    if {[tree_root $net] ne ""} { return [chain_top [$driver findITerm A]] }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# nets that a buffer head drives through buffers, which a head must never be hung on
proc downstream_nets {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[dict exists $found $net]} continue
    dict set found $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  return $found
}

proc head_name {head} {
  return "[[$head getInst] getName]/[[$head getMTerm] getName]"
}

proc head_offsets {head_registers} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [dict get $means slow]
  set offsets {}
  dict for {head registers} $head_registers {
    set times [lmap pin $registers { dict get $pins $pin slow }]
    dict set offsets $head [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  }
  list $mean $offsets
}

set tolerance 5e-12

# heads and the registers on their branches
proc branch_registers {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set head_registers {}
  foreach pin [dict keys $pins] {
    set head [branch_head [[sta::sta_to_db_pin $pin] getNet]]
    if {$head ne ""} { dict lappend head_registers $head $pin }
  }
  return $head_registers
}

# Each pass moves the heads off the mean, worst first, and at most one head onto any feed net, since heads that
# gather on one net slow it and leave it again in the next pass. The pass kept is scored only on the heads that a
# feed could bring nearer the mean, so that a branch that no move mends does not pick it.
proc balance_heads {head_registers late_only tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {60 * $dbu}]

  # delay from a feed to the head: a wire term that grows with the square of the distance, plus each head's own
  # offset, taken from its measured arrival after a move
  set wire_factor [expr {4e-12 / pow(50.0 * $dbu, 2)}]
  set head_offsets [dict map {head registers} $head_registers { expr {0.0} }]
  set moves {}
  set moved {}
  set best_worst ""
  set best_assignment {}
  for {set pass 0} {$pass < 8} {incr pass} {
    lassign [head_offsets $head_registers] mean offsets
    set assignment [dict map {head registers} $head_registers { $head getNet }]

    # each moved head's own offset, from where the last pass expected it against where it landed
    sta::worst_slack_cmd max
    dict for {head expected} $moves {
      set arrival [arrival_at [sta::find_pin [head_name $head]] clk_core slow]
      dict set head_offsets $head [expr {[dict get $head_offsets $head] + $arrival - $expected}]
    }

    set feeds [dict get [tree_feeds $block slow 1] clk_core]
    set moves {}
    set taken {}
    set worst 0.0
    set ordered [lsort -real -decreasing -index 1 [lmap {head offset} $offsets { list $head [expr {abs($offset)}] }]]
    foreach entry $ordered {
      lassign $entry head size
      set offset [dict get $offsets $head]
      set current [$head getNet]
      if {[string match clknet_head_* [$current getName]]} continue
      if {$size <= $tolerance} {
        set worst [expr {max($worst, $size)}]
        continue
      }
      set head_arrival [arrival_at [sta::find_pin [head_name $head]] clk_core slow]
      set wanted [expr {$head_arrival - $offset}]
      lassign [$head getAvgXY] found x y
      set below [downstream_nets [$head getInst]]

      # the feed that lands nearest the wanted arrival, the nearest one among those within the tolerance, and the
      # same among the feeds that no other head has taken in this pass
      set best ""
      set free ""
      foreach feed $feeds {
        lassign $feed net location arrival
        if {[dict exists $below $net]} continue
        lassign $location feed_x feed_y
        set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
        set expected [expr {$arrival + [dict get $head_offsets $head] + $wire_factor * $distance * $distance}]
        set candidate [list [expr {$distance > $reach}] [expr {max(abs($expected - $wanted), $tolerance)}] $distance $net $expected]
        if {$best eq "" || [ranks_before $candidate $best 3]} { set best $candidate }
        if {![dict exists $taken $net] && ($free eq "" || [ranks_before $candidate $free 3])} { set free $candidate }
      }
      if {$best eq "" || [lindex $best 3] eq $current || [lindex $best 1] >= $size} continue
      set worst [expr {max($worst, $size)}]
      if {$free eq "" || ($late_only && $offset < 0 && ![dict exists $moved $head])} continue
      lassign $free far miss distance net expected
      if {$net eq $current || $miss >= $size} continue
      $head disconnect
      $head connect $net
      dict set taken $net 1
      dict set moves $head $expected
      dict set moved $head 1
    }
    utl::info FLW 976 [format "balance pass %d: mean %.1f ps, worst branch that a move could mend %.1f ps from it, %d heads moved" \
      $pass [expr {$mean * 1e12}] [expr {$worst * 1e12}] [dict size $moves]]

    # the assignment with the smallest worst offset is kept
    if {$best_worst eq "" || $worst < $best_worst} {
      set best_worst $worst
      set best_assignment $assignment
    }
    if {![dict size $moves]} break
    estimate_parasitics -placement
  }

  dict for {head net} $best_assignment {
    if {[$head getNet] ne $net} {
      $head disconnect
      $head connect $net
    }
  }
  estimate_parasitics -placement
  utl::info FLW 979 [format "heads kept where the worst branch that a move could mend was %.1f ps from the mean" \
    [expr {$best_worst * 1e12}]]
}

# heads still off the mean
proc report_heads {head_registers tolerance} {
  lassign [head_offsets $head_registers] mean offsets
  dict for {head offset} $offsets {
    if {abs($offset) > 2 * $tolerance} {
      utl::info FLW 969 [format "%s: %d registers, %+.1f ps from the mean" [head_name $head] \
        [llength [dict get $head_registers $head]] [expr {$offset * 1e12}]]
    }
  }
}

set head_registers [branch_registers]
balance_heads $head_registers 0 $tolerance

# a branch still early by more than half a buffer delay gets buffers in front of its head, at the head
set step 16e-12
lassign [head_offsets $head_registers] mean offsets
set delayed 0
dict for {head offset} $offsets {
  set count [expr {min(3, round(-$offset / $step))}]
  if {$count > 0} {
    lassign [$head getAvgXY] found x y
    for {set level 0} {$level < $count} {incr level} {
      insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins [list [sta::find_pin [head_name $head]]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clkbuf_head_$delayed -net_name clknet_head_$delayed
      incr delayed
    }
  }
}
estimate_parasitics -placement
utl::info FLW 968 "$delayed buffers ahead of early branches"
report_heads $head_registers $tolerance

# tree buffers and dummy loads that no longer reach a sink
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      set sinks [lmap iterm [$net getITerms] { if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue; set iterm }]
      if {![llength $sinks] && ![llength [$net getBTerms]]} { lappend idle $inst $net }
    }
    if {![llength $idle]} break
    foreach {inst net} $idle {
      foreach iterm [$net getITerms] {
        if {[string match clkload* [[$iterm getInst] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
          incr removed
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::info FLW 977 "$removed tree buffers and dummy loads left without a sink removed"
  estimate_parasitics -placement
}
remove_idle_buffers

# registers that the tree still clocks early: each leaf net whose registers' mean comes a buffer delay or more ahead
# of the mean at the slow corner gets buffers in front of them, up to three
set step 18e-12
set skewed 0
foreach clock {clk_core clk_reg} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means slow]
  set leaves {}
  dict for {pin corners} $pins {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [list $pin [dict get $corners slow]]
  }
  dict for {net entries} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set count [expr {min(3, round(($mean - $leaf_mean) / $step))}]
    if {$count <= 0} continue
    set loads [lmap entry $entries {lindex $entry 0}]
    lassign [center_of [lmap pin $loads {sta::sta_to_db_pin $pin}]] x y
    set center [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    for {set level 0} {$level < $count} {incr level} {
      insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $loads -location $center \
        -buffer_name clkbuf_skew_$skewed -net_name clknet_skew_$skewed
      incr skewed
    }
  }
}
utl::info FLW 975 "$skewed buffers ahead of early registers"
estimate_parasitics -placement

# Shift mode clocks both domains in phase from the tester and times the crossings between them. clk_reg's tree is
# much shallower than clk_core's, which left every command crossing a hold repair of about 80 ps at the fast
# corner, so clk_reg's root takes buffers until its registers' mean reaches clk_core's.
set core_mean [dict get [lindex [::clock_arrival::measure clk_core] 2] slow]
set root_net [[$block findBTerm clk_reg] getNet]
set step_delay 15e-12
set delayed 0
while {$delayed < 16} {
  set reg_mean [dict get [lindex [::clock_arrival::measure clk_reg] 2] slow]
  if {$delayed == 0} { set first_mean $reg_mean }
  if {$delayed > 0} { set step_delay [expr {($reg_mean - $first_mean) / $delayed}] }
  if {$core_mean - $reg_mean < $step_delay / 2} break
  set loads [lmap iterm [$root_net getITerms] { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  lassign [center_of [$root_net getITerms]] x y
  insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_reg_root_$delayed -net_name clknet_reg_root_$delayed
  estimate_parasitics -placement
  incr delayed
}
utl::info FLW 978 [format "clk_reg root: %d buffers, register mean %.1f ps against clk_core's %.1f ps" $delayed \
  [expr {$reg_mean * 1e12}] [expr {$core_mean * 1e12}]]

# port budgets count from the mean arrival of the tree as balanced
source $::env(FLOW_SDC)
estimate_parasitics -placement

# SRAM clock pins on a buffer of their own beside the macro, fed from the ungated tree; a clock pin loads 25 fF,
# which the buffer must drive over a short wire. At the fast corner the SRAM must see its clock no later than the
# earliest register that launches into it, or every SRAM input needs hold buffers. The feed is chosen by the arrival
# measured at the SRAM pin, and chosen again until that arrival falls within the window below the target.
set sram_lead 5e-12
set window 20e-12
set late 5e-12

set sram_clocks {}
foreach entry $::sram_clock_pins {
  lassign $entry inst pin_name clock
  dict lappend sram_clocks [list $inst $clock] $pin_name
}

# targets from the registers that launch into each SRAM
sta::worst_slack_cmd max
set targets {}
dict for {key pin_names} $sram_clocks {
  lassign $key inst clock
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set earliest ""
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set arrival [arrival_at $pin $clock fast]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
  }
  if {$earliest eq ""} {
    set earliest [dict get [lindex [::clock_arrival::measure $clock] 2] fast]
  }
  dict set targets $key [expr {$earliest - $sram_lead}]
}

# delay from feed to SRAM pin: the wire, which grows with the square of its length, then the buffer. The wire
# term starts from a guess and is taken from the measured arrival after each pass. Feeds within reach, and feeds
# that carry no other SRAM, are preferred, since every long branch slows the tree net that it hangs on.
set buffer_delay 15e-12
set sram_reach [expr {80 * $dbu}]
set wire_factors [dict map {key pin_names} $sram_clocks { expr {10e-12 / pow(50.0 * $dbu, 2)} }]
set buffers {}
set placed {}
set seen {}
for {set pass 0} {$pass < 5} {incr pass} {
  set feeds [tree_feeds $block fast]
  set index 0
  dict for {key pin_names} $sram_clocks {
    lassign $key inst clock
    if {[dict exists $placed $key]} { incr index; continue }
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
    if {![dict exists $feeds $clock]} {
      utl::error FLW 971 "no ungated tree net of $clock for [$inst getName]"
    }
    set target [dict get $targets $key]
    set wire_factor [dict get $wire_factors $key]
    set used {}
    dict for {other buffer} $buffers {
      if {$other ne $key} { dict incr used [[[$buffer findITerm A] getNet] getName] }
    }

    # the nearest feed that lands in the window, else the one that lands closest to it, within reach if any is
    set best ""
    set closest ""
    foreach feed [dict get $feeds $clock] {
      lassign $feed net location arrival
      lassign $location feed_x feed_y
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      set expected [expr {$arrival + $buffer_delay + $wire_factor * $distance * $distance}]
      set miss [expr {$expected > $target + $late ? $expected - $target - $late : max(0, $target - $window - $expected)}]
      set far [expr {$distance > $sram_reach}]
      set shared [dict exists $used [$net getName]]
      set candidate [list $far $miss $distance $net $shared]
      if {$miss == 0 && ($best eq "" || [list $far $shared $distance] < [list [lindex $best 0] [lindex $best 4] [lindex $best 2]])} {
        set best $candidate
      }
      if {$closest eq "" || $far < [lindex $closest 0] || ($far == [lindex $closest 0] && $miss < [lindex $closest 1])} {
        set closest $candidate
      }
    }
    if {$best eq "" || [lindex $best 0] > [lindex $closest 0]} {
      set best $closest
    }
    lassign $best far miss distance feed

    if {![dict exists $buffers $key]} {
      set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
      set net [odb::dbNet_create $block "clknet_sram_$index"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $net
      }
      dict set buffers $key $buffer
    }
    set buffer [dict get $buffers $key]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr index
  }

  # arrivals at the SRAM pins with the buffers in place
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set pending 0
  dict for {key pin_names} $sram_clocks {
    lassign $key inst clock
    if {[dict exists $placed $key]} continue
    set buffer [dict get $buffers $key]
    set arrival [arrival_at [sta::find_pin "[$inst getName]/[lindex $pin_names 0]"] $clock fast]
    set target [dict get $targets $key]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
    set feed [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [$driver getLocation] feed_x feed_y
    set feed_arrival [arrival_at [sta::find_pin "[$driver getName]/Y"] $clock fast]
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    utl::info FLW 972 [format "pass %d: %s on %s, %.0f um away, %.0f ps from a feed at %.0f ps, target %.0f ps" \
      $pass [$inst getName] [$feed getName] [expr {$distance / double($dbu)}] \
      [expr {$arrival * 1e12}] [expr {$feed_arrival * 1e12}] [expr {$target * 1e12}]]
    set miss [expr {$arrival > $target + $late ? $arrival - $target - $late : max(0, $target - $window - $arrival)}]
    if {![dict exists $seen $key] || $miss < [lindex [dict get $seen $key] 0]} {
      dict set seen $key [list $miss $feed $arrival]
    }
    if {$miss == 0} {
      dict set placed $key 1
    } else {
      if {$distance > 0} {
        dict set wire_factors $key [expr {max(0.0, $arrival - $feed_arrival - $buffer_delay) / ($distance * $distance)}]
      }
      incr pending
    }
  }
  if {!$pending} break
}

# an SRAM still outside the window goes back to the feed that came nearest
dict for {key pin_names} $sram_clocks {
  if {[dict exists $placed $key]} continue
  lassign $key inst clock
  lassign [dict get $seen $key] miss feed arrival
  set buffer [dict get $buffers $key]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  utl::warn FLW 973 [format "%s left on %s at %.0f ps, %.0f ps outside its window" [$inst getName] [$feed getName] \
    [expr {$arrival * 1e12}] [expr {$miss * 1e12}]]
}
global_connect

# The SRAM buffers load the tree nets that they hang on. On whole run 13 four of them slowed one feed of eleven
# clock gates by 20 ps after the balance, so late branches are balanced once more here and the port budgets taken
# again. Early heads stay, since the buffers ahead of early branches are already in, unless this balance moved them.
set head_registers [branch_registers]
balance_heads $head_registers 1 $tolerance
remove_idle_buffers
report_heads $head_registers $tolerance
source $::env(FLOW_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Global routing read the wire of one buffer driving 141 or 153 um a fifth to a quarter low, and its slew by up to
# half, so such nets passed repair and failed the slew limit once extracted (whole runs 12 and 13). Wires over
# 130 um get repeaters, which reaches about 190 nets.
repair_design -max_wire_length 130 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# scan_en is left free here, so that the scan paths get hold repair; sign-off holds it at 0 in the functional mode
unset_case_analysis [get_ports scan_en]

# Every data port is repaired to 10 ps of hold beyond the margin, since flat timing at the top loses 4 to 6 ps
# against the block alone. The minimum delays move by that much here, and the SDC written for the later stages
# keeps them, so global routing repairs against them too.
set core_arrival [at_mean_arrival clk_core]
set reg_arrival [at_mean_arrival clk_reg]
set_input_delay {*}$core_arrival -min -10 [get_ports {key_valid key_data[*] key_handle[*]}]
# scan_in[8] came out 6.8 ps under this estimate once routed in whole runs 11 and 12, the one port path short of the
# limit, so the scan inputs take 5 ps more
set_input_delay {*}$core_arrival -min -15 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -min 10 [get_ports {key_ready res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$reg_arrival -min -10 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_arrival -min 10 [get_ports {reg_ack reg_rdata[*]}]

# Shift mode clocks both domains in phase from the tester, and times the functional crossings between them, so
# their hold checks are lifted back in here. The SDC written for the later stages keeps them, so global routing
# repairs them too.
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The library's delay cells are barred with the platform's other weak cells. Hold repair may use them, since one
# HB4 gives about the delay of four BUFx2 in the same area.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]

estimate_parasitics -placement
# the key pipeline's stage-to-stage paths need a hold buffer on most of their flops, more than the default cap of a
# fifth of the instance count
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts repaired"
