set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set design $::env(DESIGN_NAME)
set model $views/${design}_$corner.lib

# worst setup and hold of each port against its clock, found the same way on both sides. An input's setup is its
# data delay less the capture clock delay plus the check's margin, and its hold the reverse. An output's is the
# arrival from the launching clock edge.
proc port_timing {ports direction file_name} {
  set file [open $file_name w]
  foreach port $ports {
    set name [get_full_name $port]
    foreach check {setup hold} path_delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
      }
      set worst ""
      foreach end $ends {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
        set arrival [$end data_arrival_time]
        if {$direction eq "input"} {
          set delay [expr {$arrival - [[[$end path] start_path] arrival]}]
          if {$check eq "setup"} {
            set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
          } else {
            set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
          }
        } else {
          set value $arrival
        }
        set value [sta::time_sta_ui $value]
        if {$worst eq "" || ($direction eq "output" && $check eq "hold" ? $value < $worst : $value > $worst)} {
          set worst $value
          set clock [get_name [$end target_clk]]
        }
      }
      if {$worst eq ""} {
        puts $file [list $name $check none]
      } else {
        puts $file [list $name $check $clock $worst]
      }
    }
  }
  close $file
}

# model side, started from the flat side below
if {[info exists ::env(CHECK_SIDE)] && $::env(CHECK_SIDE) eq "model"} {
  read_liberty $model
  read_verilog $out/wrapper.v
  link_design wrapper
  read_sdc $out/resolved.sdc
  port_timing [all_inputs -no_clocks] input $out/model_inputs.txt
  port_timing [all_outputs] output $out/model_outputs.txt
  exit
}

foreach file [list $views/$design.v $views/$design.spef $views/func.sdc $views/func_scan.sdc $model] {
  if {![file readable $file]} {
    puts "FAIL: $file cannot be read"
    exit 1
  }
}
file mkdir $out
suppress_message STA 1010
suppress_message STA 1212

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.spef

# the wrapper around the model has no registers to refer to, so a delay given against a reference pin is set
# against its clock alone, with the pin's clock arrival added: the late one for -max and the early one for -min,
# as OpenSTA takes them
set references {}
proc resolve_reference {command sign args} {
  global references
  set given $args
  sta::parse_key_args $command args keys {-clock -reference_pin} flags {-max -min}
  if {![info exists keys(-reference_pin)]} {
    return [sta::$command {*}$given]
  }
  set pin [sta::get_port_pin_error reference_pin $keys(-reference_pin)]
  set name [get_full_name $pin]
  if {![dict exists $references $name]} {
    sta::worst_slack_cmd max
    foreach side {max min} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 2] eq "rise"} { dict set references $name [lindex $key 0] $side [sta::time_sta_ui $time] }
      }
    }
  }
  set side [expr {[info exists flags(-min)] ? "min" : "max"}]
  if {![dict exists $references $name $keys(-clock) $side]} {
    error "$command: $keys(-clock) does not reach the reference pin $name"
  }
  lassign $args delay ports
  sta::$command -clock $keys(-clock) -$side [expr {$delay + $sign * [dict get $references $name $keys(-clock) $side]}] $ports
}
proc set_input_delay {args} { resolve_reference set_input_delay 1 {*}$args }
proc set_output_delay {args} { resolve_reference set_output_delay -1 {*}$args }

# constraints of the model: the functional modes without the driving cell
set ::clock_tree_built 1
foreach mode {func func_scan} {
  set file [open $views/$mode.sdc]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell.*$} $text "" text
  set file [open $out/$mode.sdc w]
  puts -nonewline $file $text
  close $file
  read_sdc $out/$mode.sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/flat.sdc

# the same constraints for the wrapper, less the derates, which would scale the model's arcs once more
set file [open $out/flat.sdc]
set text [read $file]
close $file
set commands {}
set command ""
foreach line [split $text \n] {
  if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
  append command $line \n
  if {[string index $line end] eq "\\" || ![info complete $command]} continue
  if {![string match set_timing_derate* $command]} {
    if {[regexp {get_(pins|cells|nets|lib_cells)} $command]} {
      puts "FAIL: [string trim $command] names an object inside the block"
      exit 1
    }
    lappend commands $command
  }
  set command ""
}
set file [open $out/resolved.sdc w]
puts -nonewline $file [join $commands ""]
close $file

# wrapper netlist around the model's cell
set widths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $widths $bus] || $bit >= [lindex [dict get $widths $bus] 1]} {
      dict set widths $bus [list $direction [expr {$bit + 1}]]
    }
  } else {
    dict set widths $name [list $direction 0]
  }
}
set declarations {}
set connections {}
dict for {name entry} $widths {
  lassign $entry direction width
  if {$width} {
    lappend declarations "  $direction \[[expr {$width - 1}]:0\] $name;"
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend connections ".$name\($name\)"
}
set file [open $out/wrapper.v w]
puts $file "module wrapper ([join [dict keys $widths] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design block ([join $connections {, }]);"
puts $file "endmodule"
close $file

port_timing [all_inputs -no_clocks] input $out/flat_inputs.txt
port_timing [all_outputs] output $out/flat_outputs.txt

# clock insertion delay over every clock pin of a register or macro, earliest and latest
set insertion {}
foreach pin [sta::all_registers -clock_pins] {
  foreach side {min max} {
    foreach transition {rise fall} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $transition $side] {
        lassign $key clock - edge
        set time [sta::time_sta_ui $time]
        if {![dict exists $insertion $clock $side $edge] || ($side eq "min" ? $time < [dict get $insertion $clock $side $edge] :
            $time > [dict get $insertion $clock $side $edge])} {
          dict set insertion $clock $side $edge $time
        }
      }
    }
  }
}

# the model's session reads only the model, the wrapper and the resolved constraints
set ::env(CHECK_SIDE) model
if {[catch {exec sta -exit -no_init -no_splash [file normalize [info script]] > $out/model.log 2>@1}]} {
  puts "FAIL: the model's session stopped, see $out/model.log"
  exit 1
}
unset ::env(CHECK_SIDE)

proc read_timing {file_name} {
  set file [open $file_name]
  set timing {}
  foreach line [split [string trimright [read $file] \n] \n] {
    if {[catch {llength $line} count] || $count ni {3 4}} {
      puts "FAIL: $file_name has an unreadable line: $line"
      exit 1
    }
    dict set timing [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
  }
  close $file
  if {![dict size $timing]} {
    puts "FAIL: $file_name is empty"
    exit 1
  }
  return $timing
}

# compare, within 1% or 2 ps, whichever is larger
set failures 0
set compared 0
set ports 0
set worst 0.0
set worst_at ""
set untimed {}
proc compare {label clock flat model} {
  global failures compared worst worst_at
  set difference [expr {$model - $flat}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_at $label
  }
  if {abs($difference) > max(2.0, 0.01 * abs($flat))} {
    puts [format "FAIL: %s against %s: model %.1f ps, flat %.1f ps (%+.1f)" $label $clock $model $flat $difference]
    incr failures
  }
}
foreach direction {inputs outputs} {
  set flat [read_timing $out/flat_$direction.txt]
  set other [read_timing $out/model_$direction.txt]
  dict for {port checks} $flat {
    incr ports
    dict for {check entry} $checks {
      set label "$port $check"
      if {![dict exists $other $port $check]} {
        puts "FAIL: $label is missing from the model's session"
        incr failures
        continue
      }
      set model_entry [dict get $other $port $check]
      if {[lindex $entry 0] eq "none" && [lindex $model_entry 0] eq "none"} {
        lappend untimed $label
      } elseif {[lindex $entry 0] eq "none" || [lindex $model_entry 0] eq "none"} {
        puts "FAIL: $label is timed only in the [expr {[lindex $entry 0] eq "none" ? "model" : "flat netlist"}]"
        incr failures
      } elseif {[lindex $entry 0] ne [lindex $model_entry 0]} {
        puts "FAIL: $label is against [lindex $model_entry 0] in the model and [lindex $entry 0] in the flat netlist"
        incr failures
      } else {
        compare $label [lindex $entry 0] [lindex $entry 1] [lindex $model_entry 1]
      }
    }
  }
}

# the model's clock tree path against the insertion delay
set file [open $model]
set liberty [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $liberty]} {
  puts "FAIL: $model does not give time in ps"
  exit 1
}
foreach clock [lsort [dict keys $insertion]] {
  set start [string first "pin(\"$clock\")" $liberty]
  set end [string first "pin(" $liberty [expr {$start + 1}]]
  set group [string range $liberty $start $end]
  foreach side {min max} {
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("(\S+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("(\S+)"\);}
    set pattern [string map [list SIDE $side] $pattern]
    if {$start < 0 || ![regexp $pattern $group -> rise fall] || ![string is double $rise] || ![string is double $fall]} {
      puts "FAIL: $model has no ${side}_clock_tree_path on $clock"
      incr failures
      continue
    }
    foreach edge {rise fall} value [list $rise $fall] {
      compare "$clock $side insertion $edge" $clock [dict get $insertion $clock $side $edge] $value
    }
  }
}

puts [format "check_liberty %s: %d ports, %d values compared, worst difference %+.1f ps (%s), %d failures" \
  $corner $ports $compared $worst $worst_at $failures]
puts "left out: [join $untimed {, }], which neither side times"
puts "left out: the resets' bound without clock latency, which the model gives as setup against the clock at the port"
puts "left out: the shift mode (scan_en high, scan_in and scan_out against the 10 ns shift clocks), which no model covers"
if {!$compared} {
  puts "FAIL: nothing was compared"
  exit 1
}
if {$failures} {
  exit 1
}
puts "check_liberty: pass"
