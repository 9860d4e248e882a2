# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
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

# registers that the tree clocks early: each leaf net whose registers' mean comes a buffer delay or more ahead of
# the clock's mean at the slow corner gets buffers in front of them, up to three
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
    set xs {}
    set ys {}
    foreach entry $entries {
      lassign [[sta::sta_to_db_pin [lindex $entry 0]] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set center [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]]
    for {set level 0} {$level < $count} {incr level} {
      insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -load_pins $loads -location $center \
        -buffer_name clkbuf_skew_$skewed -net_name clknet_skew_$skewed
      incr skewed
    }
  }
}
utl::info FLW 975 "$skewed buffers ahead of early registers"
estimate_parasitics -placement

# SRAM clock pins on a buffer of their own beside the macro, fed from the ungated tree; a clock pin loads 25 fF,
# which the buffer must drive over a short wire. At the fast corner the SRAM must see its clock no later than the
# earliest register that launches into it, or every SRAM input needs hold buffers. The feed is chosen by the arrival
# measured at the SRAM pin, and chosen again until that arrival falls within the window below the target.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set lead 5e-12
set window 20e-12
set late 5e-12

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

proc fast_arrival {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock fast]} { return "" }
  return [dict get $arrivals $clock fast]
}

# tree nets: buffer outputs on the way from a clock port to register clock pins or clock gates
proc tree_feeds {block} {
  sta::worst_slack_cmd max
  set feeds {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    if {[string match clkbuf_sram_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set clock [tree_root [$output getNet]]
    if {$clock eq ""} continue
    set arrival [fast_arrival [sta::find_pin "[$inst getName]/Y"] $clock]
    if {$arrival eq ""} continue
    dict lappend feeds $clock [list [$output getNet] [$inst getLocation] $arrival]
  }
  return $feeds
}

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
    set arrival [fast_arrival $pin $clock]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
  }
  if {$earliest eq ""} {
    set earliest [dict get [lindex [::clock_arrival::measure $clock] 2] fast]
  }
  dict set targets $key [expr {$earliest - $lead}]
}

# delay from feed to SRAM pin: the wire, which grows with the square of its length, then the buffer. The wire
# term starts from a guess and is taken from the measured arrival after each pass. Feeds within reach, and feeds
# that carry no other SRAM, are preferred, since every long branch slows the tree net that it hangs on.
set buffer_delay 15e-12
set reach [expr {80 * $dbu}]
set wire_factors [dict map {key pin_names} $sram_clocks { expr {10e-12 / pow(50.0 * $dbu, 2)} }]
set buffers {}
set placed {}
set seen {}
for {set pass 0} {$pass < 5} {incr pass} {
  set feeds [tree_feeds $block]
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
      set far [expr {$distance > $reach}]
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
    set arrival [fast_arrival [sta::find_pin "[$inst getName]/[lindex $pin_names 0]"] $clock]
    set target [dict get $targets $key]
    lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
    set feed [[$buffer findITerm A] getNet]
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [$driver getLocation] feed_x feed_y
    set feed_arrival [fast_arrival [sta::find_pin "[$driver getName]/Y"] $clock]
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

source [file join [file dirname [info script]] scan_order.tcl]

# scan_en is left free here, so that the scan paths get hold repair; sign-off's modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_out[*]}]

# Shift mode clocks both domains in phase from the tester, and times the functional crossings between them, so
# their hold checks are lifted back in here. The SDC written for the later stages keeps them, so global routing
# repairs them too.
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

estimate_parasitics -placement
# the key pipeline's stage-to-stage paths need a hold buffer on most of their flops, more than the default cap of a
# fifth of the instance count
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts repaired"
