# clk_core tree by branch: each clock gate and the ungated root, with its sinks' arrivals at SS and the buffer
# levels on the way; then the launch and capture branches of each hold-buffer chain at FF
define_corners slow fast
foreach corner {slow fast} libraries {WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(MEASURE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MEASURE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(MEASURE_SPEF)
  }
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] hold_classes.tcl]

set block [ord::get_db_block]
set report [open $::env(MEASURE_OUT) w]
proc emit {line} {
  puts $line
  puts $::report $line
}

# walk the tree from the port: every sink's branch (the nearest gate above it, or the root), the buffers above
# its branch and the buffers between branch and sink
set sinks {}
set gates {}
set queue [list [list [[$block findBTerm clk_core] getNet] root 0 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net branch above below
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      dict set gates [$inst getName] [list [expr {$above + $below}] $master]
      lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName] [expr {$above + $below}] 0]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      lappend queue [list [[$inst findITerm Y] getNet] $branch $above [expr {$below + 1}]]
    } else {
      dict set sinks "[$inst getName]/$pin" [list $branch $above $below [[$inst getMaster] isBlock]]
    }
  }
}

proc arrival {name corner} {
  set corners [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
  if {![dict exists $corners clk_core $corner]} { return "" }
  return [expr {[dict get $corners clk_core $corner] * 1e12}]
}

proc unit {name} {
  if {[regexp {^(u_[a-z_]+|g_level\[[0-9]+\])} $name -> unit]} { return $unit }
  return top
}

utl::info FLW 960 "[dict size $sinks] sinks below clk_core, [dict size $gates] clock gates"
sta::worst_slack_cmd max

# every register's mean at SS, over the registers that the own skew measurement takes
set measured {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  dict set measured $pin $corners
}
set register_times {}
set branch_rows {}
dict for {name entry} $sinks {
  lassign $entry branch above below is_macro
  set pin [sta::find_pin $name]
  if {[dict exists $measured $pin]} {
    set slow [expr {[dict get $measured $pin slow] * 1e12}]
    set fast [expr {[dict get $measured $pin fast] * 1e12}]
  } else {
    set slow [arrival $name slow]
    set fast [arrival $name fast]
  }
  dict set sinks $name [list $branch $above $below $is_macro $slow $fast]
  if {$slow eq ""} continue
  set kind [expr {$is_macro ? "sram" : [dict exists $measured $pin] ? "reg" : "other"}]
  if {$kind eq "reg"} { lappend register_times $slow }
  set key [list $branch [expr {$branch eq "root" ? [unit $name] : [unit $branch]}] $kind]
  dict lappend branch_rows $key [list $slow $above $below]
}
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
emit [format "clk_core registers %d, SS min %.1f mean %.1f max %.1f ps, skew %.1f ps" [llength $register_times] \
  [tcl::mathfunc::min {*}$register_times] $mean [tcl::mathfunc::max {*}$register_times] \
  [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]]
emit ""
emit [format "%-44s %-16s %-5s %6s %8s %8s %8s %8s %6s %6s" branch unit kind sinks min_ps mean_ps max_ps gate_ps above below]
foreach key [lsort -index 0 [dict keys $branch_rows]] {
  lassign $key branch unit kind
  set rows [dict get $branch_rows $key]
  set times [lmap row $rows {lindex $row 0}]
  set aboves [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
  set belows [lsort -integer -unique [lmap row $rows {lindex $row 2}]]
  set gate_time [expr {$branch eq "root" ? "-" : [format %.1f [arrival $branch/CLK slow]]}]
  emit [format "%-44s %-16s %-5s %6d %8.1f %8.1f %8.1f %8s %6s %6s" $branch $unit $kind \
    [llength $rows] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] $gate_time [join [list [lindex $aboves 0] [lindex $aboves end]] -] \
    [join [list [lindex $belows 0] [lindex $belows end]] -]]
}

# hold-buffer chains: the register or port that launches into each chain's first buffer, the register clock pin
# that captures behind its last, and their arrivals at FF
set fast_times [lmap {name entry} $sinks { if {[lindex $entry 3] || [lindex $entry 5] eq ""} continue; lindex $entry 5 }]
set fast_mean [expr {[tcl::mathop::+ {*}$fast_times] / [llength $fast_times]}]
emit ""
emit [format "clk_core mean at FF %.1f ps" $fast_mean]
emit ""
emit [format "%-60s %6s %7s %7s %9s %9s %9s" class chains buffers same_br launch_ps capture_ps skew_ps]
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set input [lindex [signal_iterms $inst in] 0]
  set previous ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set previous [$iterm getInst] }
  }
  if {$previous ne "" && [is_hold $previous]} continue
  lassign [source $input] kind driver
  if {$kind eq "none"} continue
  # count the chain and find its end points
  set count 0
  set labels {}
  set captures {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    incr count
    foreach out [signal_iterms $current out] {
      foreach sink [[$out getNet] getITerms] {
        if {$sink eq $out || ![$sink isInputSignal]} continue
        if {[is_hold [$sink getInst]]} {
          lappend queue [$sink getInst]
        } else {
          foreach end [end_points $sink] {
            lappend labels [classify $end]
            if {[is_register [$end getInst]]} { lappend captures [$end getInst] }
          }
        }
      }
      if {[llength [[$out getNet] getBTerms]]} { lappend labels "output port" }
    }
  }
  set labels [lsort -unique $labels]
  set class [expr {[llength $labels] == 1 ? [lindex $labels 0] : [llength $labels] == 0 ? "no load" : "shared: [join $labels { and }]"}]

  # launch: a register's clock pin, or the port at the mean; capture: the end registers, else the worst hold path
  set launch_branch port
  set launch_time $fast_mean
  if {$kind eq "inst" && [is_register $driver] && [dict exists $sinks "[$driver getName]/CLK"]} {
    lassign [dict get $sinks "[$driver getName]/CLK"] launch_branch - - - - launch_time
  } elseif {$kind eq "inst" && [is_register $driver]} {
    set launch_branch clk_reg
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$driver getName]/CLK"] vertices] 0] rise 1]
    set launch_time [expr {[dict exists $times clk_reg fast] ? [dict get $times clk_reg fast] * 1e12 : ""}]
  } elseif {$kind eq "inst"} {
    set launch_branch logic
    set launch_time ""
  }
  if {![llength $captures]} {
    set path [lindex [find_timing_paths -through [sta::find_pin "[$inst getName]/A"] -path_delay min -corner fast] 0]
    if {$path ne "" && [$path is_check]} {
      lappend captures [sta::sta_to_db_inst [[$path pin] instance]]
    }
  }
  # by name, so that a chain shared by several captures is counted on the same one in every run
  foreach capture [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures] {
    set clock_pin "[$capture getName]/CLK"
    if {![dict exists $sinks $clock_pin]} continue
    lassign [dict get $sinks $clock_pin] capture_branch - - - - capture_time
    if {$capture_time eq ""} continue
    dict lappend chains $class [list $count $launch_branch $launch_time $capture_branch $capture_time]
    set count 0
  }
}
foreach class [lsort [dict keys $chains]] {
  set rows [dict get $chains $class]
  set buffers [tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]]
  set same [llength [lsearch -all -inline -exact [lmap row $rows { expr {[lindex $row 1] eq [lindex $row 3]} }] 1]]
  set timed [lsearch -all -inline -not -index 2 $rows {}]
  set launch [expr {[llength $timed] ? [format %.1f [expr {[tcl::mathop::+ {*}[lmap row $timed {lindex $row 2}]] / [llength $timed] - $fast_mean}]] : "-"}]
  set capture [format %.1f [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 4}]] / [llength $rows] - $fast_mean}]]
  set skew [expr {[llength $timed] ? [format %.1f [expr {[tcl::mathop::+ {*}[lmap row $timed { expr {[lindex $row 4] - [lindex $row 2]} }]] / [llength $timed]}]] : "-"}]
  emit [format "%-60s %6d %7d %7d %9s %9s %9s" $class [llength $rows] $buffers $same $launch $capture $skew]
}

# the branch pairs that take most buffers in each class
emit ""
emit [format "%-24s %-44s %-44s %7s %9s" class launch capture buffers skew_ps]
foreach class [lsort [dict keys $chains]] {
  set pairs {}
  foreach row [dict get $chains $class] {
    lassign $row count launch_branch launch_time capture_branch capture_time
    set skew [expr {$launch_time eq "" ? 0 : $capture_time - $launch_time}]
    dict lappend pairs [list $launch_branch $capture_branch] [list $count $skew]
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {pair rows} $pairs {
    list $pair [tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / [llength $rows]}]
  }]]
  foreach entry [lrange $ranked 0 5] {
    lassign $entry pair buffers skew
    emit [format "%-24s %-44s %-44s %7d %9.1f" [string range $class 0 23] {*}$pair $buffers $skew]
  }
}
close $report
