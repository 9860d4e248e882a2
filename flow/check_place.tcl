source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# constraints: every query in the mode's SDC must match something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
set sdc $::env(CHECK_SDC)
read_sdc $sdc
foreach query $unmatched {
  fail "[file tail $sdc]: $query matches nothing"
}

# every endpoint is timed and every register clocked
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report {}
set findings 0
set unstitched 0
set spare_pins 0
foreach line [split [sta::redirect_string_end] "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  # scan inputs wait for the chains, which are stitched after placement
  if {[dict exists $open_scan_inputs $line]} {
    incr unstitched
    continue
  }
  # spare flops have their clock pins tied off until a change takes one, so their pins are unclocked
  if {[string match spare_* $line]} {
    incr spare_pins
    continue
  }
  if {[string match "Warning: There are *" $line]} {
    lappend report $line
    continue
  }
  # A synchronizer input that only set_max_delay bounds has a path, though check_setup lists it. A line that names
  # no pin counts as a finding, and past 20 findings the rest are counted without a look.
  if {$findings < 20} {
    sta::redirect_string_begin
    set named [expr {![catch {report_checks -to [::sdc_get_pins [string map {[ \\[ ] \\]} $line]] -format end}]}]
    if {[regexp {max_delay} [sta::redirect_string_end]] && $named} {
      puts "check_setup: $line is bounded by set_max_delay alone"
      continue
    }
    lappend report $line
  }
  incr findings
}
puts "check_setup: $unstitched unstitched scan inputs left out"
puts "check_setup: $spare_pins pins of spare flops left out"
if {$findings} {
  fail "[file tail $sdc]: check_setup lists $findings pins, among them\n[join $report \n]"
}

# every register and latch has a capturing clock edge; check_setup -no_clock misses a clock gate that passes only
# the falling edge
source [file join [file dirname [info script]] unclocked.tcl]
set unclocked [unclocked_registers]
puts "registers: [llength [sta::all_registers -clock_pins]] clock pins, [llength $unclocked] without a clock edge"
if {[llength $unclocked]} {
  fail "[file tail $sdc]: [llength $unclocked] register clock pins have no clock, among them [lrange $unclocked 0 4]"
}

# macros: placed and fixed, inside the core, on the grid, and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: clean"
