# Timing ECO on the routed database, with its extracted parasitics: slew and setup repair in the functional mode,
# then hold repair with the crossings between clk_reg and clk_core checked as shift mode times them. Only changed
# and moved cells, and the nets on and beside them, are routed again.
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
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_report {label} {
  utl::info FLW 980 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, slew violators %d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count]]
}
eco_report "before the ECO"

# what each cell and net is now, to find what the ECO touches
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
eco_report "after slew and setup repair"

# the crossings' hold checks, which the functional SDC drops, as in flow/repair.tcl
unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
eco_report "after hold repair, crossings included"
detailed_placement
check_placement -verbose

# wires of every net whose pins changed or moved are taken up, and those nets routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] &&
      [dict get $before_cells $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
# the old wires beside a moved cell can leave one of its pins no access point (DRT-1231), so the nets of every cell
# within a micron of a changed one are routed again too
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set margin $dbu
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx,$by" $inst
    }
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] ||
      [dict get $before_cells $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
proc add_cells_beside {inst margin} {
  upvar neighbours neighbours
  global bins bin
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]; set x2 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMin] - $margin}]; set y2 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} continue
      foreach other [dict get $bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} continue
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set neighbours {}
foreach inst $changed {
  add_cells_beside $inst $margin
}

# cells with a pin that an earlier attempt's router found without access (DRT-1231), one name a line; the nets of
# every cell within three microns of them are routed again too
set blocked 0
if {[file exists $::env(ECO_BLOCKED)]} {
  set blocked_file [open $::env(ECO_BLOCKED)]
  foreach name [split [string trim [read $blocked_file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 983 "blocked cell $name not found" }
    add_cells_beside $inst [expr {3 * $dbu}]
    incr blocked
  }
  close $blocked_file
}
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
utl::info FLW 982 "[llength $changed] changed cells, $blocked blocked cells, [dict size $neighbours] cells beside them"
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getId }]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 981 "[dict size $touched] nets to route again"

global_route -end_incremental -resistance_aware
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
