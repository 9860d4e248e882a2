# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# SRAM clock pins on a buffer of their own beside the macro. Its feed is the nearest net of the ungated tree that
# lets the SRAM see its clock 10 to 30 ps ahead of the registers' mean at the fast corner: later costs hold buffers
# on every SRAM input, earlier costs the setup of the address and data paths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set lead 10e-12
set buffer_delay 15e-12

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

# the registers' mean arrival, which also brings every clock pin's arrival up to date
set means {}
foreach clock {clk_core clk_reg} {
  dict set means $clock [dict get [lindex [::clock_arrival::measure $clock] 2] fast]
}

# tree nets: buffer outputs on the way from a clock port to register clock pins or clock gates
set feeds {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set clock [tree_root [$output getNet]]
  if {$clock eq ""} continue
  set pin [sta::find_pin "[$inst getName]/Y"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock fast]} continue
  dict lappend feeds $clock [list [$output getNet] [$inst getLocation] [dict get $arrivals $clock fast]]
}

set sram_clocks {}
foreach entry $::sram_clock_pins {
  lassign $entry inst pin_name clock
  dict lappend sram_clocks [list $inst $clock] $pin_name
}

set index 0
dict for {key pin_names} $sram_clocks {
  lassign $key inst clock
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
  if {![dict exists $feeds $clock]} {
    utl::error FLW 971 "no ungated tree net of $clock for [$inst getName]"
  }
  set target [expr {[dict get $means $clock] - $lead - $buffer_delay}]

  # the nearest feed that arrives in time, else the one closest to the target
  set best ""
  set closest ""
  foreach feed [dict get $feeds $clock] {
    lassign $feed net location arrival
    lassign $location feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$arrival <= $target && $arrival >= $target - 20e-12 && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $net $arrival]
    }
    if {$closest eq "" || abs($arrival - $target) < abs([lindex $closest 2] - $target)} {
      set closest [list $distance $net $arrival]
    }
  }
  if {$best eq ""} {
    set best $closest
  }
  lassign $best distance feed arrival

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  utl::info FLW 972 [format "%s: clkbuf_sram_%d on %s, %.1f um away, %.0f ps against a target of %.0f ps" \
    [$inst getName] $index [$feed getName] [expr {$distance / double($dbu)}] [expr {$arrival * 1e12}] [expr {$target * 1e12}]]
  incr index
}
global_connect

# scan_en is left free here, so that the scan paths get hold repair; sign-off's modes hold it by case analysis
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_out[*]}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts repaired"
