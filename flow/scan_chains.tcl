read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc plain {name} {
  string map {\\ {}} $name
}

proc master {inst} {
  [$inst getMaster] getName
}

# spare flops are off the chains
proc is_flop {inst} {
  expr {[string match SDFH* [master $inst]] && ![string match spare_* [$inst getName]]}
}

proc is_latch {inst} {
  string match scan_lockup_* [$inst getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [master $inst]
}

proc signal_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  return [list none ""]
}

# the clock port behind a clock pin, through the tree's buffers, inverters and gates
proc clock_domain {net} {
  global domain_of_net
  set start $net
  if {[dict exists $domain_of_net $start]} { return [dict get $domain_of_net $start] }
  set domain ""
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [signal_driver $net] kind source
    if {$kind eq "port"} {
      set domain $source
      break
    }
    if {$kind ne "iterm"} break
    set inst [$source getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  dict set domain_of_net $start $domain
  return $domain
}
set domain_of_net [dict create]

# the chain element or port behind a scan input, with the repeaters on the way in order from the source
# and the number of inverting ones
proc scan_source {net} {
  set repeaters {}
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [signal_driver $net] kind source
    if {$kind eq "port"} { return [list port $source [lreverse $repeaters] $inversions] }
    if {$kind ne "iterm"} { return [list none "" {} 0] }
    set inst [$source getInst]
    if {[is_flop $inst] || [is_latch $inst]} { return [list inst $inst [lreverse $repeaters] $inversions] }
    if {![is_repeater $inst]} { return [list logic $inst {} 0] }
    lappend repeaters $inst
    if {[string match INV* [master $inst]]} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" {} 0]
}

# chain elements are instances or the scan ports, which go by name
proc element_name {element} {
  if {[regexp {^scan_(in|out)\[} $element]} { return $element }
  plain [$element getName]
}

proc add_link {net sink input} {
  global next
  lassign [scan_source $net] kind source repeaters inversions
  if {$kind ni {port inst}} {
    fail "[element_name $sink]$input is not fed by a chain element through repeaters"
    return
  }
  if {$kind eq "port" && ![regexp {^scan_in\[} $source]} {
    fail "[element_name $sink]$input is fed from port $source"
    return
  }
  if {[dict exists $next $source]} {
    fail "[element_name $source] feeds two chain elements"
  }
  dict set next $source [list $sink $repeaters $inversions]
}

# links from each source to the element it feeds
set next [dict create]
set flops {}
set latches {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
    set input SI
    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL"} {
      fail "[plain [$inst getName]]/SE is not connected"
      continue
    }
    lassign [signal_driver $enable_net] kind source
    set inverted 0
    while {$kind eq "iterm" && [is_repeater [$source getInst]]} {
      if {[string match INV* [master [$source getInst]]]} { set inverted [expr {1 - $inverted}] }
      lassign [signal_driver [[[$source getInst] findITerm A] getNet]] kind source
    }
    if {$kind ne "port" || $source ne "scan_en" || $inverted} {
      fail "[plain [$inst getName]]/SE does not follow scan_en"
    }
  } elseif {[is_latch $inst]} {
    lappend latches $inst
    set input D
  } else {
    continue
  }
  set net [[$inst findITerm $input] getNet]
  if {$net eq "NULL"} {
    fail "[plain [$inst getName]]/$input is not connected"
    continue
  }
  add_link $net $inst /$input
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    add_link [$bterm getNet] [$bterm getName] ""
  }
}

# chains from scan_in[N] to scan_out[N]
set chains {}
set seen [dict create]
set repeater_count 0
set inverter_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set elements {}
  set source $scan_in
  set inversion 0
  while 1 {
    if {![dict exists $next $source]} {
      fail "chain $chain stops after [element_name $source]"
      break
    }
    lassign [dict get $next $source] sink repeaters inversions
    set names [lmap repeater $repeaters {$repeater getName}]
    if {$source eq $scan_in && "scan_in_buffer_$chain" ni $names} {
      fail "chain $chain does not pass scan_in_buffer_$chain"
    }
    set inversion [expr {($inversion + $inversions) % 2}]
    incr repeater_count [llength $repeaters]
    incr inverter_count $inversions
    if {$sink eq $scan_out} {
      if {"scan_out_buffer_$chain" ni $names} {
        fail "chain $chain does not pass scan_out_buffer_$chain"
      }
      break
    }
    if {[regexp {^scan_out\[} $sink]} {
      fail "chain $chain ends on $sink"
      break
    }
    if {[dict exists $seen $sink]} {
      fail "[element_name $sink] is reached again by chain $chain"
      break
    }
    dict set seen $sink $chain
    lappend elements [list $sink $inversion]
    if {[is_flop $sink]} { set inversion [expr {1 - $inversion}] }
    set source $sink
  }
  lappend chains [list $chain $scan_in $scan_out $elements $inversion]
}
if {[llength $chains] != 16} {
  fail "found [llength $chains] chains, not 16"
}

# membership and lengths
set on_chains 0
foreach inst [concat $flops $latches] {
  if {![dict exists $seen $inst]} { fail "[plain [$inst getName]] is on no chain" }
}
set lengths {}
foreach entry $chains {
  set length 0
  foreach element [lindex $entry 3] {
    if {[is_flop [lindex $element 0]]} { incr length }
  }
  lappend lengths $length
  incr on_chains $length
}
if {$on_chains != [llength $flops]} {
  fail "chains hold $on_chains scan flops, the design [llength $flops]"
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
if {$longest - $shortest > 1} {
  fail "chain lengths run from $shortest to $longest"
}

# domains and lockup latches, then the description
set out [open $::env(CHAINS_OUT) w]
puts $out "# chain\tnumber\tscan_in\tscan_out\tflops\tdomains\tinverted"
puts $out "# element\tindex\tinstance\tcell\tdomain\tinverted_from_scan_in\tinverted_to_scan_out"
foreach entry $chains length $lengths {
  lassign $entry chain scan_in scan_out elements inversion
  set clocks [lmap element $elements {clock_domain [[[lindex $element 0] findITerm CLK] getNet]}]
  set domains {}
  set rows {}
  set index 0
  for {set position 0} {$position < [llength $elements]} {incr position} {
    lassign [lindex $elements $position] inst from_in
    set name [plain [$inst getName]]
    set domain [lindex $clocks $position]
    if {$domain ni {clk_core clk_reg}} {
      fail "$name is clocked from '$domain'"
    }
    if {[is_latch $inst]} {
      set before [lindex $elements [expr {$position - 1}] 0]
      set after [lindex $elements [expr {$position + 1}] 0]
      if {$position == 0 || ![is_flop $before] || [lindex $clocks $position-1] ne $domain} {
        fail "$name on chain $chain is not on the clock of the flop before it"
      }
      if {$after eq "" || ![is_flop $after] || [lindex $clocks $position+1] eq $domain} {
        fail "$name on chain $chain is not at a change of clock domain"
      }
      lappend rows [list element - $name [master $inst] $domain $from_in [expr {$from_in ^ $inversion}]]
      continue
    }
    if {[llength $domains] && [lindex $domains end] ne $domain} {
      if {![is_latch [lindex $elements [expr {$position - 1}] 0]]} {
        fail "chain $chain passes from [lindex $domains end] to $domain at $name without a lockup latch"
      }
      if {$domain in $domains} {
        fail "chain $chain returns to $domain at $name"
      }
      lappend domains $domain
    } elseif {![llength $domains]} {
      lappend domains $domain
    }
    lappend rows [list element $index $name [master $inst] $domain $from_in [expr {$from_in ^ $inversion}]]
    incr index
  }
  puts $out [join [list chain $chain $scan_in $scan_out $length [join $domains ,] $inversion] \t]
  foreach row $rows { puts $out [join $row \t] }
}
close $out

puts "scan chains: [llength $chains] chains, $on_chains of [llength $flops] scan flops, lengths $shortest to $longest,\
  lockup latches [llength $latches], repeaters $repeater_count ($inverter_count inverting)"
if {$failures} {
  puts "FAIL: $failures inconsistencies in the scan chains"
  exit 1
}
puts "scan chains: pass"
