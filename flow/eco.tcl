# Timing ECO on the routed database: cells on the worst setup paths take their SLVT twin, and cells on the worst
# hold paths their RVT twin. A twin has the same outline and pins, so no wire changes and no cell moves. A swap that
# would bring the other check under its target is taken back.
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
