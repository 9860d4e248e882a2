# Scan chains in clock-leaf order. Stitched by location before the tree, neighbours on different leaf nets
# needed 1.2 hold buffers a link at the fast corner and neighbours on one leaf almost none, so each chain now visits
# its leaves one at a time. Chain membership, domain order, the lockup latch and whole synchronizers are kept.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_is_element {inst} {
  expr {([string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]) ||
    [string match scan_lockup_* [$inst getName]] || [string match scan_in_buffer_* [$inst getName]]}
}

# the chain element behind a scan input, through any buffers that repair put on the way
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [scan_net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[scan_is_element $inst]} { return $inst }
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    lappend ::scan_path_buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_output_net {inst} {
  foreach pin {QN Q Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  utl::error FLW 980 "[$inst getName] has no scan output"
}

proc scan_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# chains as stitched
set ::scan_path_buffers {}
set next_element {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match scan_lockup_* [$inst getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set input [expr {[string match SDFH* [[$inst getMaster] getName]] ? "SI" : "D"}]
  set source [scan_source [[$inst findITerm $input] getNet]]
  if {$source eq ""} {
    utl::error FLW 981 "no chain element drives [$inst getName]/$input"
  }
  dict set next_element $source $inst
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set chains {}
for {set chain 0} {[set start [$block findInst "scan_in_buffer_$chain"]] ne "NULL"} {incr chain} {
  set elements {}
  set current $start
  while {[dict exists $next_element $current]} {
    set current [dict get $next_element $current]
    lappend elements $current
  }
  set out [$block findInst "scan_out_buffer_$chain"]
  if {[scan_source [[$out findITerm A] getNet]] ne [lindex $elements end]} {
    utl::error FLW 982 "chain $chain does not end on scan_out_buffer_$chain"
  }
  lappend chains [list $start $elements $out]
}
set traced [tcl::mathop::+ {*}[lmap entry $chains {llength [lsearch -all -glob [lmap element [lindex $entry 1] {[$element getMaster] getName}] SDFH*]}]]
if {$traced != $flops} {
  utl::error FLW 983 "the chains hold $traced of $flops scan flops"
}

# synchronizer stages, which travel together in their order
set ::stage_after {}
foreach entry $chains {
  set previous ""
  foreach element [lindex $entry 1] {
    if {$previous ne "" && [regexp {^(.*\.u_sync_[^.]+)\.} [$element getName] -> group] &&
        [string match "$group.*" [$previous getName]]} {
      dict set ::stage_after $previous $element
    }
    set previous $element
  }
}

# each leaf's distance from its clock's mean arrival at the slow corner: a chain's last register drives scan_out,
# which the port skew check holds to the mean, so each chain ends on the leaf nearest it
set ::leaf_offsets {}
foreach clock {clk_core clk_reg} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaf_times {}
  dict for {pin corners} $pins {
    dict lappend leaf_times [[[sta::sta_to_db_pin $pin] getNet] getName] [dict get $corners slow]
  }
  dict for {leaf times} $leaf_times {
    dict set ::leaf_offsets $leaf [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means slow])}]
  }
}

# each domain's run of a chain: units grouped by leaf, leaves in the order the old chain reached them, and within
# a leaf the nearest unit next; a chain's final run ends on its leaf nearest the mean
proc scan_reorder {elements start {final 0}} {
  set units {}
  foreach element $elements {
    if {[llength $units] && [dict exists $::stage_after [lindex $units end end]] &&
        [dict get $::stage_after [lindex $units end end]] eq $element} {
      lset units end [concat [lindex $units end] [list $element]]
    } else {
      lappend units [list $element]
    }
  }
  set leaves {}
  foreach unit $units {
    dict lappend leaves [scan_leaf [lindex $unit 0]] $unit
  }
  if {$final} {
    set last ""
    dict for {name members} $leaves {
      if {![dict exists $::leaf_offsets $name]} continue
      if {$last eq "" || [dict get $::leaf_offsets $name] < [dict get $::leaf_offsets $last]} { set last $name }
    }
    if {$last ne ""} {
      set members [dict get $leaves $last]
      dict unset leaves $last
      dict set leaves $last $members
    }
  }
  set order {}
  lassign [scan_location $start] x y
  dict for {name members} $leaves {
    while {[llength $members]} {
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $members]} {incr index} {
        lassign [scan_location [lindex $members $index 0]] unit_x unit_y
        set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set unit [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order {*}$unit
      lassign [scan_location [lindex $unit end]] x y
    }
  }
  return $order
}

proc scan_connect_input {inst net} {
  set pin [expr {[string match SDFH* [[$inst getMaster] getName]] ? "SI" : "D"}]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set before 0
set after 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain\tflops\tleaves\tfirst\tlast\tlockup"
set chain 0
foreach entry $chains {
  lassign $entry start elements out
  set latch_index [lsearch -glob [lmap element $elements {$element getName}] scan_lockup_*]
  set previous_leaf ""
  foreach element $elements {
    if {[string match SDFH* [[$element getMaster] getName]]} {
      if {$previous_leaf ne "" && [scan_leaf $element] ne $previous_leaf} { incr before }
      set previous_leaf [scan_leaf $element]
    }
  }
  if {$latch_index < 0} {
    set order [scan_reorder $elements $start 1]
    set latch ""
  } else {
    set latch [lindex $elements $latch_index]
    set first_part [scan_reorder [lrange $elements 0 [expr {$latch_index - 1}]] $start]
    set second_part [scan_reorder [lrange $elements [expr {$latch_index + 1}] end] [lindex $first_part end] 1]
    set order [concat $first_part [list $latch] $second_part]
  }

  # the lockup latch stays on the clock of the flop that now launches into it, beside that flop
  set previous $start
  set previous_leaf ""
  set leaves 0
  foreach element $order {
    scan_connect_input $element [scan_output_net $previous]
    if {$element eq $latch} {
      set clock [$latch findITerm CLK]
      $clock disconnect
      $clock connect [[$previous findITerm CLK] getNet]
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
    } else {
      if {[scan_leaf $element] ne $previous_leaf} {
        incr leaves
        if {$previous_leaf ne ""} { incr after }
      }
      set previous_leaf [scan_leaf $element]
    }
    set previous $element
  }
  set out_input [$out findITerm A]
  $out_input disconnect
  $out_input connect [scan_output_net $previous]

  set chain_flops [lsearch -all -not -glob [lmap element $order {$element getName}] scan_lockup_*]
  puts $report "$chain\t[llength $chain_flops]\t$leaves\t[[lindex $order 0] getName]\t[[lindex $order end] getName]\t[expr {$latch eq "" ? "-" : [$latch getName]}]"
  incr chain
}
close $report

# buffers that fed only scan inputs now drive nothing, and the buffers ahead of them may follow
set candidates [lsort -unique [lmap buffer $::scan_path_buffers {$buffer getName}]]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name $candidates {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} continue
    set net [[$buffer findITerm Y] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    odb::dbInst_destroy $buffer
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    incr removed
    set changed 1
  }
}
utl::info FLW 984 "scan: $flops flops in $chain chains, links between clock leaves from $before to $after, $removed buffers removed"
