# Timing ECO on the routed database. Clock buffers that clock only late registers, and cells on the worst setup
# paths, take their SLVT twin; clock buffers that clock only early registers, and cells on the worst hold paths,
# their RVT twin. A twin has the same outline and pins, so no wire changes and no cell moves. A swap that would bring
# the other check under its target is taken back. What the swaps leave is repaired with new cells: a repeater for a
# pin over the slew limit and hold buffers for an input-port path under the hold target. The design is then routed
# again with every other cell in place, and the swaps run once more on the new parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc [file join [file dirname $::env(FLOW_SDC)] func_scan.sdc]

# Reference register of the ports' hold margin, picked as the port-hold measurement picks it in its one-corner run:
# the register nearest the mean at the fast corner, before parasitics are read. at_mean_arrival ranks over both
# corners here, and in whole run 15 its pick put the ports' data 8 to 12 ps later at FF than the measurement's.
proc fast_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name fast]} continue
    set offset [expr {abs([dict get $rising $name fast] - [dict get $means fast])}]
    lappend ranked [list $offset [sta::get_full_name $pin] $pin]
  }
  return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}
set core_reference [fast_reference clk_core]
set reg_reference [fast_reference clk_reg]

set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# the crossings' hold checks, which the functional SDC drops, are kept in view as in flow/repair.tcl
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Paths from the data inputs are repaired 8 ps past the hold target: the port-hold limit of 15 ps less the target
# of 10 ps, and 3 ps for the second detailed route, which changes every wire.
set_input_delay {*}$core_reference -min -8 [get_ports {key_valid key_data[*] key_handle[*] scan_in[*]}]
set_input_delay {*}$reg_reference -min -8 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]

set db [ord::get_db]
set block [ord::get_db_block]
set setup_target [expr {$::env(ECO_SETUP_TARGET_PS) * 1e-12}]
set hold_target [expr {$::env(ECO_HOLD_TARGET_PS) * 1e-12}]

proc eco_report {label} {
  utl::info FLW 980 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, slew violators %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}
eco_report "before the ECO"

# twin of a standard cell at another threshold voltage, where its outline and pin shapes are exactly the same
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
proc vt_twin {master flavor} {
  global db
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem old]} { return "" }
  if {$old eq $flavor} { return "" }
  set twin [$db findMaster ${stem}${flavor}]
  if {$twin eq "NULL"} { return "" }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
  if {[pin_shapes $twin] ne [pin_shapes $master]} { return "" }
  return $twin
}

# cells of a path's data part: standard cells that drive no clock net, registers only where asked
proc data_cells {path_end with_registers} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && !$with_registers)} continue
    lappend cells $inst
  }
  return $cells
}

proc slack_at {inst delay scene} {
  set worst 1.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach path_end [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1] {
      set worst [expr {min($worst, [$path_end slack])}]
    }
  }
  return $worst
}

# one check's repair: rounds over the paths under its target, each cell swapped to the given flavor unless the
# other check through that cell falls under its own target and lower than before
proc swap_rounds {delay scene target flavor with_registers other_delay other_scene other_target} {
  set swapped 0
  set taken_back 0
  set tried {}
  for {set round 1} {$round <= 20} {incr round} {
    set path_ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui $target] -sort_by_slack]
    if {[llength $path_ends] == 0} break

    # names first: a swap retimes the design and frees the path objects
    set candidates {}
    foreach path_end $path_ends {
      foreach inst [data_cells $path_end $with_registers] {
        set name [$inst getName]
        if {![dict exists $tried $name]} { dict set candidates $name $inst }
      }
    }

    set round_swaps 0
    dict for {name inst} $candidates {
      dict set tried $name 1
      set master [$inst getMaster]
      set twin [vt_twin $master $flavor]
      if {$twin eq ""} continue
      set other_before [slack_at $inst $other_delay $other_scene]
      $inst swapMaster $twin
      set other_after [slack_at $inst $other_delay $other_scene]
      if {$other_after < $other_target && $other_after < $other_before} {
        $inst swapMaster $master
        incr taken_back
        continue
      }
      incr swapped
      incr round_swaps
    }
    eco_report "$delay round $round, $round_swaps cells to $flavor"
    if {$round_swaps == 0} break
  }
  utl::info FLW 981 "$delay: $swapped cells swapped to $flavor, $taken_back taken back"
}

# pins over the slew limit, by name
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return $pins
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# setup first, so that the clock swaps below are judged against a met setup
swap_rounds max slow $setup_target SL 0 min fast $hold_target

# Clock balance with extracted parasitics. The tree is balanced on estimated wires after it is built, and whole
# run 8's skew over every register grew from 87.9 ps there to 114.8 ps once routed. Each run of buffers that
# clocks only late registers takes its SLVT twin, and each run that clocks only early ones its RVT twin, so no
# wire changes. A swap that brings setup or hold under its target, and lower than before, is taken back.
set skew_target [expr {$::env(ECO_SKEW_TARGET_PS) * 1e-12}]

# registers below a tree cell, through buffers, inverters and gates
proc clock_sinks {inst} {
  global sink_cache
  set name [$inst getName]
  if {[info exists sink_cache($name)]} { return $sink_cache($name) }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
        lappend found {*}[clock_sinks $load]
      } elseif {![[$load getMaster] isBlock]} {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set sink_cache($name) $found
  return $found
}

# the tree cells above a register whose registers all lie on one side of the mean, nearest first
proc one_sided_cells {register offsets side} {
  set cells {}
  set net [[sta::sta_to_db_pin [sta::find_pin $register]] getNet]
  for {set depth 0} {$depth < 24} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
    foreach sink [clock_sinks $driver] {
      if {![dict exists $offsets $sink]} continue
      if {$side * [dict get $offsets $sink] <= 0} { return $cells }
    }
    lappend cells $driver
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return $cells
}

proc register_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set mean [dict get $means slow]
  set offsets {}
  dict for {pin corners} $latencies {
    dict set offsets [get_full_name $pin] [expr {[dict get $corners slow] - $mean}]
  }
  return $offsets
}

foreach clock {clk_core clk_reg} {
  for {set round 1} {$round <= 3} {incr round} {
    array unset sink_cache
    set offsets [register_offsets $clock]
    set values [dict values $offsets]
    utl::info FLW 986 [format "%s round %d: registers from %+.1f to %+.1f ps about the mean" $clock $round \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]

    # one group of cells for each run of one-sided buffers, the worst registers first
    set groups {}
    set grouped {}
    foreach entry [lsort -real -decreasing -index 1 [lmap {pin offset} $offsets { list $pin [expr {abs($offset)}] }]] {
      lassign $entry pin distance
      if {$distance <= $skew_target} break
      set side [expr {[dict get $offsets $pin] > 0 ? 1 : -1}]
      set cells [lmap inst [one_sided_cells $pin $offsets $side] {
        if {[dict exists $grouped [$inst getName]]} continue
        set inst
      }]
      if {![llength $cells]} continue
      foreach inst $cells { dict set grouped [$inst getName] 1 }
      lappend groups [list $pin $side $cells]
    }
    if {![llength $groups]} break

    set changed 0
    foreach group $groups {
      lassign $group pin side cells
      set flavor [expr {$side > 0 ? "SL" : "R"}]
      set setup_before [sta::worst_slack_cmd max]
      set hold_before [sta::worst_slack_cmd min]
      set swapped {}
      foreach inst $cells {
        set twin [vt_twin [$inst getMaster] $flavor]
        if {$twin eq ""} continue
        lappend swapped [list $inst [$inst getMaster]]
        $inst swapMaster $twin
      }
      if {![llength $swapped]} continue
      set setup_after [sta::worst_slack_cmd max]
      set hold_after [sta::worst_slack_cmd min]
      if {($setup_after < $setup_target && $setup_after < $setup_before) ||
          ($hold_after < $hold_target && $hold_after < $hold_before)} {
        foreach entry $swapped { [lindex $entry 0] swapMaster [lindex $entry 1] }
        utl::warn FLW 987 "$pin: clock swaps to $flavor taken back, they cost setup or hold"
        continue
      }
      incr changed
      utl::info FLW 988 [format "%s, %+.1f ps from the mean: %d cells to %s" $pin \
        [expr {[dict get $offsets $pin] * 1e12}] [llength $swapped] $flavor]
    }
    if {!$changed} break
  }
  set values [dict values [register_offsets $clock]]
  utl::info FLW 989 [format "%s: registers from %+.1f to %+.1f ps about the mean" $clock \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
}
eco_report "after the clock swaps"

swap_rounds max slow $setup_target SL 0 min fast $hold_target

# for hold the launching register is swapped too, since its clock-to-output counts as well
swap_rounds min fast $hold_target R 1 max slow $setup_target
eco_report "after the ECO"

# pins over the slew limit: the driver of each one's net takes its SLVT twin, which drives the same wire faster
proc slew_rounds {} {
  for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} { dict set drivers [[$driver getInst] getName] [$driver getInst] }
      }
    }
    set count 0
    dict for {name inst} $drivers {
      set twin [vt_twin [$inst getMaster] SL]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      incr count
    }
    eco_report "slew round $round, $count drivers to SL"
    if {!$count} {
      utl::warn FLW 995 "[sta::max_slew_violation_count] pins over the slew limit with no driver left to swap"
      break
    }
  }
}
slew_rounds

# Wire repair. A repeater halfway between the driver and the slow pin takes every load nearer to that pin than to
# the driver. A hold buffer goes in front of the capture pin of each input-port path under the hold target, since
# these paths hold only the port buffer and long-wire repeaters, which are RVT already. Only the new cells are
# placed: every other cell is held FIRM meanwhile.
set slew_pins [slew_violators]
set hold_pins [lmap path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -scenes fast \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max [sta::time_sta_ui $hold_target]] {
  get_full_name [$path_end pin]
}]
utl::info FLW 970 [format "wire repair: %d pins over the slew limit, %d port paths under the hold target" \
  [llength $slew_pins] [llength $hold_pins]]

if {[llength $slew_pins] || [llength $hold_pins]} {
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental

  set new_cells {}
  foreach name $slew_pins {
    set pin [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$pin eq "NULL" || ![$pin isInputSignal]} {
      utl::warn FLW 971 "$name: over the slew limit at a driver, left to the driver swaps"
      continue
    }
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]]} {
      utl::warn FLW 972 "$name: no cell drives its net, no repeater"
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    lassign [pin_location $pin] pin_x pin_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [pin_location $iterm] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set location [list [expr {($driver_x + $pin_x) / 2.0 / $dbu}] [expr {($driver_y + $pin_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location $location -buffer_name repeater_eco
    set repeater [[net_driver [$pin getNet]] getInst]
    lappend new_cells $repeater
    utl::info FLW 973 "$name: [$repeater getName] drives [llength $loads] loads from ([join $location {, }]) um"
  }

  # BUFx2, the smallest buffer outside the dont-use list, gives about 5 ps at the fast corner, so a path may take
  # several
  foreach name $hold_pins {
    set pin [sta::sta_to_db_pin [sta::find_pin $name]]
    lassign [pin_location $pin] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set count 1} {$count <= 4} {incr count} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] -location $location -buffer_name hold_eco
      set buffer [[net_driver [$pin getNet]] getInst]
      lappend new_cells $buffer
      set hold [slack_at $buffer min fast]
      if {$hold >= $hold_target} break
    }
    utl::info FLW 974 [format "%s: %d hold buffers, hold %.1f ps at the fast corner, setup %.1f ps at the slow one" \
      $name [expr {min($count, 4)}] [expr {$hold * 1e12}] [expr {[slack_at $buffer max slow] * 1e12}]]
  }

  set held {}
  set new_names [lmap inst $new_cells { $inst getName }]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $new_names} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_route -end_incremental -resistance_aware
  filler_placement $::env(FILL_CELLS)

  # Every net is routed again from its global route, as at the route stage; only the new nets' global routes are new.
  # With the old wires kept as a start, the first try of this repair stopped in the second routing pass on a
  # register's SE pin with no access point (DRT-1231), far from the new cells.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 975 "$violations routing violations after the wire repair"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  # Extraction drops detailed routing's patches from the database in memory, so the routed database is written
  # here, and the swaps that follow go to a list that flow/eco_apply.tcl makes on it. Whole run 15 wrote the
  # database after extraction, and sign-off's routing check found thousands of spacing errors at the patches.
  write_db $::env(ECO_OUT)
  set routed_masters [dict create]
  foreach inst [$block getInsts] {
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $::env(ECO_OUT)] eco_route.spef]
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  $block destroyParasitics [$block getNets]
  eco_report "after the wire repair"

  # the new wires move every path a little, so the swaps are judged again on the new parasitics
  swap_rounds max slow $setup_target SL 0 min fast $hold_target
  swap_rounds min fast $hold_target R 1 max slow $setup_target
  slew_rounds
}

set still [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -slack_max 0]
if {[llength $still] > 0} {
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
  utl::warn FLW 984 "[llength $still] or more setup endpoints still fail at the slow corner"
}
set still [find_timing_paths -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -slack_max 0]
if {[llength $still] > 0} {
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
  utl::warn FLW 985 "[llength $still] or more hold endpoints still fail at the fast corner"
}
set swaps [open $::env(ECO_SWAPS) w]
if {[info exists routed_masters]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $routed_masters [$inst getName]] ne $master} { puts $swaps [list [$inst getName] $master] }
  }
} else {
  write_db $::env(ECO_OUT)
}
close $swaps

