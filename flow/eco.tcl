# Timing ECO on the routed database: the clock gate and buffers above a late port register, and cells on the worst
# setup paths, take their SLVT twin, and cells on the worst hold paths their RVT twin. A twin has the same outline
# and pins, so no wire changes and no cell moves. A swap that would bring the other check under its target is taken
# back.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc [file join [file dirname $::env(FLOW_SDC)] func_scan.sdc]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# the crossings' hold checks, which the functional SDC drops, are kept in view as in flow/repair.tcl
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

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

# port registers clocked late: port budgets count from the mean clock arrival at the port registers, and sign-off
# allows each of them 5% of the period from that mean. Scan chains end where flow/scan_order.tcl leaves them, so a
# chain's last flop can sit deep in a gated branch. The clock gate and buffers above such a register take their
# SLVT twin, which moves only that gated branch.
set skew_target [expr {$::env(ECO_SKEW_TARGET_PS) * 1e-12}]
# the registers at the data ports, which the port budgets name; resets and scan_en are left out
proc port_registers {clock} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(key_|res_|reg_|scan_in|scan_out)} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {([$bterm getIoType] eq "INPUT") != [$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDFH|DFF)} $master]} {
            dict set found [$inst getName] $inst
          } elseif {[string match BUF* $master]} {
            lappend next [[$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
          }
        }
      }
      set nets $next
    }
  }
  set pins {}
  dict for {name inst} $found {
    set clock_pin [sta::find_pin "[$inst getName]/CLK"]
    if {[lsearch -exact [lmap each [get_property $clock_pin clocks] {get_full_name $each}] $clock] >= 0} { lappend pins $clock_pin }
  }
  return $pins
}
# lateness as the port budgets see it: each register's latency midway between early and late, against the mean over
# every register of the clock, at the slow corner
proc late_registers {clock target} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set mean [dict get $means slow]
  set late {}
  set count 0
  foreach pin [port_registers $clock] {
    if {![dict exists $latencies $pin slow]} continue
    incr count
    set lateness [expr {[dict get $latencies $pin slow] - $mean}]
    if {$lateness > $target} { lappend late [list $pin $lateness] }
  }
  utl::info FLW 986 [format "%s: %d port registers, %d more than %.0f ps after the mean" $clock $count [llength $late] \
    [expr {$target * 1e12}]]
  return $late
}
proc lateness {clock pin} {
  lassign [::clock_arrival::measure $clock] name latencies means
  expr {[dict get $latencies $pin slow] - [dict get $means slow]}
}
foreach clock {clk_core clk_reg} {
  foreach entry [late_registers $clock $skew_target] {
    lassign $entry pin lateness
    set cells {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} break
      lappend cells $driver
      if {[string match ICG* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    set swapped {}
    foreach inst $cells {
      set twin [vt_twin [$inst getMaster] SL]
      if {$twin eq ""} continue
      lappend swapped [list $inst [$inst getMaster]]
      $inst swapMaster $twin
    }
    set setup_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    if {($setup_after < $setup_target && $setup_after < $setup_before) || ($hold_after < $hold_target && $hold_after < $hold_before)} {
      foreach entry $swapped { [lindex $entry 0] swapMaster [lindex $entry 1] }
      utl::warn FLW 987 "[get_full_name $pin]: clock swaps taken back, they cost setup or hold"
      continue
    }
    utl::info FLW 988 [format "%s, %.1f ps after the mean: %s to SL, now %.1f ps" [get_full_name $pin] \
      [expr {$lateness * 1e12}] [join [lmap entry $swapped {[lindex $entry 0] getName}] {, }] \
      [expr {[lateness $clock $pin] * 1e12}]]
  }
  late_registers $clock $skew_target
}
eco_report "after the clock swaps"

swap_rounds max slow $setup_target SL 0 min fast $hold_target

# for hold the launching register is swapped too, since its clock-to-output counts as well
swap_rounds min fast $hold_target R 1 max slow $setup_target
eco_report "after the ECO"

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
write_db $::env(ECO_OUT)
