# hold at the fast corner on the paths from every data input and to every data output, in one mode
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(MEASURE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
foreach sdc $::env(MEASURE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(MEASURE_SPEF)]} {
  read_spef $::env(MEASURE_SPEF)
} else {
  estimate_parasitics -placement
}
set mode [file rootname [file tail [lindex $::env(MEASURE_SDC) 0]]]
set limit $::env(PORT_HOLD_LIMIT_PS)

set out [open $::env(MEASURE_OUT) w]
set failures 0
foreach side {from to} ports [list [all_inputs -no_clocks] [all_outputs]] {
  set slacks {}
  set worst_path ""
  foreach end [find_timing_paths -$side $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set slack [expr {[$end slack] * 1e12}]
    lappend slacks $slack
    if {$worst_path eq "" || $slack < [lindex $worst_path 0]} {
      set path [$end path]
      set worst_path [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  if {![llength $slacks]} {
    puts "FAIL: no hold path $side a port in $mode mode"
    incr failures
    continue
  }
  set under [llength [lmap slack $slacks { if {$slack >= $limit} continue; set slack }]]
  lassign $worst_path slack start end
  set line [format "%-6s %-4s ports: %5d paths, worst hold %.1f ps (%s to %s), %d under %s ps" $mode $side \
    [llength $slacks] $slack $start $end $under $limit]
  puts $line
  puts $out $line
  if {$under} {
    puts "FAIL: $mode hold $side ports: $under paths under $limit ps, worst $slack ps at $end"
    incr failures
  }
}
close $out

if {$failures} {
  puts "port_hold: $failures failures"
  exit 1
}
puts "port_hold: pass"
