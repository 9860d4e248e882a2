# stitch the scan flops into chains by location, core domain first, then the register domain
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  return ""
}

# the clock port behind a flop, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} { return $source }
    if {$kind ne "iterm"} { return "" }
    set inst [$source getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# the flop whose QN reaches a net directly or through one inverter or buffer
proc source_flop {net} {
  for {set depth 0} {$depth < 2} {incr depth} {
    lassign [driver_of $net] kind source
    if {$kind ne "iterm"} { return "" }
    set inst [$source getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by domain
set domains {clk_core {} clk_reg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  # spare flops stay off the chains until a change takes one
  if {[string match spare_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 960 "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}

# synchronizer stages stay together, first stage ahead of the next, so that no chain ends on a first stage
# and a first stage feeds only its own next stage
set next_stage {}
set later_stage {}
foreach inst [concat {*}[dict values $domains]] {
  set name [$inst getName]
  if {![regexp {^(.*\.u_sync_[^.]+)\.} $name -> group]} continue
  set previous [source_flop [[$inst findITerm D] getNet]]
  if {$previous ne "" && [string match "$group.*" [$previous getName]]} {
    dict set next_stage $previous $inst
    dict set later_stage $inst 1
  }
}

# serpentine bands ten rows high, from south to north within each domain; a synchronizer travels with its first stage
set band [expr {round(2.7 * $dbu)}]
set order {}
foreach domain {clk_core clk_reg} {
  set items {}
  foreach inst [dict get $domains $domain] {
    if {[dict exists $later_stage $inst]} continue
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set unit [list $inst]
    while {[dict exists $next_stage [lindex $unit end]]} {
      lappend unit [dict get $next_stage [lindex $unit end]]
    }
    lappend items [list $row $key $unit]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
    lappend order {*}[lindex $item 2]
  }
}

# balanced lengths; a cut that falls inside a synchronizer takes the flop before it across instead
set chains 16
set total [llength $order]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set bounds {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set last [expr {$start + $length - 1}]
  if {$chain < $chains - 1 && [dict exists $next_stage [lindex $order $last]]} {
    set moved $last
    while {$moved >= $start && ([dict exists $next_stage [lindex $order $moved]] || [dict exists $later_stage [lindex $order $moved]])} {
      incr moved -1
    }
    if {$moved < $start} {
      utl::error FLW 961 "chain $chain has no flop to end on"
    }
    set flop [lindex $order $moved]
    set order [lreplace $order $moved $moved]
    set order [linsert $order [expr {$last + 1}] $flop]
  }
  lappend bounds [list $start $last]
  set start [expr {$last + 1}]
}

# port buffers sit at their pins until detailed placement moves them
proc port_buffer {master name bterm} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [[ord::get_db_block] getCoreArea]
  $inst setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain\tflops\tfirst\tlast\tlockup"
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $bounds $chain] first last
  set flops [lrange $order $first $last]

  # scan_in through a buffer
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $buffer_master "scan_in_buffer_$chain" $scan_in]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous_net
  set previous ""
  set lockup "-"

  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    if {$previous ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne [clock_root [[$previous findITerm CLK] getNet]]} {
      # a low-transparent latch on the launching clock holds the bit for half a cycle across the domain change
      set lockup "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $latch_master $lockup]
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "${lockup}_q"]
      [$latch findITerm Q] connect $previous_net
      incr latches
    }
    $scan_input connect $previous_net
    set previous_net [output_net $inst QN]
    set previous $inst
  }

  # scan_out takes the last QN through a buffer, in place of the tie cell from synthesis
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 962 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [port_buffer $buffer_master "scan_out_buffer_$chain" $scan_out]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  puts $report "$chain\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]\t$lockup"
}
close $report

# scan_en gets its pin buffer here, since the port buffering at global placement skips a net under case analysis;
# every scan enable and clock-gate test enable moves behind it
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
set buffered_enable [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$scan_enable_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered_enable
}
set buffer [port_buffer $buffer_master scan_en_buffer $scan_enable_port]
[$buffer findITerm A] connect $scan_enable_net
[$buffer findITerm Y] connect $buffered_enable

global_connect
utl::info FLW 963 "scan: $total flops in $chains chains of $base to [expr {$base + ($extra > 0)}], $latches lockup latches"

write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_4_scan.v

# the SDC holds scan_en at 0, and the placement repair leaves a constant net unbuffered, so the case is lifted
# here to give scan_en its buffer tree; the stage after placement reads the SDC again
unset_case_analysis [get_ports scan_en]
