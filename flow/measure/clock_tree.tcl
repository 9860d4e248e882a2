# clock insertion delay and skew at the register clock pins, one mode a session, at every corner
define_corners slow typical fast
foreach corner {slow typical fast} libraries {WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES} {
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(MEASURE_ODB)
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set mode [file rootname [file tail $::env(MEASURE_SDC)]]
set_propagated_clock [all_clocks]

if {[info exists ::env(MEASURE_SPEF)]} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(MEASURE_SPEF)
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures 0

# every register clock pin hangs on a built tree, not on the clock port
foreach pin [sta::all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    puts "FAIL: [sta::get_full_name $pin] is on the clock port [[lindex [$net getBTerms] 0] getName]"
    incr failures
    break
  }
}

# every register and latch has a capturing clock edge in this mode
source [file join [file dirname [info script]] .. unclocked.tcl]
set unclocked [unclocked_registers]
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] register clock pins have no clock in $mode mode: [lrange $unclocked 0 4]"
  incr failures
}

set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk rclk wclk} {
    if {[$inst findITerm $pin_name] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set srams $clock $pin $corners
    }
  }
}

# the release bar on clk_core's skew over every register at SS
set skew_limit $::env(SKEW_LIMIT_PS)

set out [open $::env(MEASURE_OUT) w]
set header [format "%-6s %-8s %-9s %9s %9s %9s %9s %9s %9s" mode corner clock registers min_ps mean_ps max_ps skew_ps sram_ps]
puts $header
puts $out $header
foreach clock {clk_core clk_reg} {
  if {![dict exists $registers $clock]} {
    puts "FAIL: $clock reaches no register in $mode mode"
    incr failures
    continue
  }
  foreach corner {slow typical fast} {
    set times {}
    dict for {pin corners} [dict get $registers $clock] {
      if {[dict exists $corners $corner]} { lappend times [expr {[dict get $corners $corner] * 1e12}] }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    # the SRAMs' clock pins against the registers' mean
    set offset 0.0
    if {[dict exists $srams $clock]} {
      dict for {pin corners} [dict get $srams $clock] {
        set time [expr {[dict get $corners $corner] * 1e12 - $mean}]
        if {abs($time) > abs($offset)} { set offset $time }
      }
    }
    set line [format "%-6s %-8s %-9s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $mode $corner $clock [llength $times] $low $mean $high [expr {$high - $low}] $offset]
    puts $line
    puts $out $line
    if {$clock eq "clk_core" && $corner eq "slow" && $high - $low > $skew_limit} {
      puts [format "FAIL: clk_core skew over every register is %.1f ps at SS in %s mode, over %.1f ps" \
        [expr {$high - $low}] $mode $skew_limit]
      incr failures
    }
  }
}
close $out

if {$failures} {
  puts "clock_tree: $failures failures"
  exit 1
}
puts "clock_tree: pass"
