# timing model at the session's corner, from flat timing with the parasitics and the model's constraints
suppress_message STA 1010
set scene [sta::cmd_scene]
set library_name $::env(DESIGN_NAME)_$corner

# clock ports
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_pins [get_name $clock] [get_full_name $source]
  }
}

# setup and hold of each input at its clock pin, for a rise and a fall at the input
set checks {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach check {setup hold} path_delay {max min} {
      foreach end [find_timing_paths -${transition}_from $port -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
        if {[$end is_output_delay]} {
          utl::error FLW 992 "$name reaches an output port, and the model has no arc through the block"
        }
        set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$check eq "setup"} {
          set value [expr {($delay - [$end target_clk_delay] + [$end margin]) * 1e12}]
        } else {
          set value [expr {([$end target_clk_delay] - $delay + [$end margin]) * 1e12}]
        }
        set type ${check}_[expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list $name [dict get $clock_pins [get_name [$end target_clk]]] $type $transition]
        if {![dict exists $checks {*}$key] || $value > [dict get $checks {*}$key]} {
          dict set checks {*}$key $value
        }
      }
    }
  }
}

# clock insertion at the register and macro clock pins, earliest and latest
set insertion {}
foreach pin [sta::all_registers -clock_pins] {
  foreach side {min max} {
    foreach transition {rise fall} {
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] $transition $side] {
        lassign $key clock - edge
        set time [expr {$time * 1e12}]
        if {![dict exists $insertion $clock $side $edge] ||
            ($side eq "min" ? $time < [dict get $insertion $clock $side $edge] : $time > [dict get $insertion $clock $side $edge])} {
          dict set insertion $clock $side $edge $time
        }
      }
    }
  }
}

# output nets' parasitics
# OpenSTA keeps a net's reduced parasitics when only its load changes, so the output nets are annotated again after
# each set_load of the sweep below
set spef [open $::env(VIEW_SPEF)]
set output_spef [file tempfile output_spef_name .spef]
set header 1
set net ""
while {[gets $spef line] >= 0} {
  if {$header && ![string match {[*]D_NET *} $line]} {
    puts $output_spef $line
    continue
  }
  set header 0
  append net $line \n
  if {[string match {[*]END*} $line]} {
    if {[regexp -line {^[*]P \S+ O} $net]} {
      puts $output_spef $net
    }
    set net ""
  }
}
close $spef
close $output_spef

# clock to output, latest and earliest, at each load of the table
# the constraints' output load of 10 fF is one of the points, so the hand-off case needs no interpolation
set loads {1 2 5 10 20 50 100}
set outputs [all_outputs]
set given_loads [lmap port $outputs {list [sta::port_ext_pin_cap $port min] [sta::port_ext_pin_cap $port max]}]
set delays {}
set slews {}
foreach load $loads {
  set_load [sta::capacitance_sta_ui [expr {$load * 1e-15}]] $outputs
  read_spef $output_spef_name
  sta::worst_slack_cmd max
  foreach port $outputs {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      foreach transition {rise fall} {
        set found {}
        # the launching clock and its edge are read from the path's tag
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] || ![dict exists $clock_pins $clock]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
          set key [list $name [dict get $clock_pins $clock] $edge $side $transition]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] != [dict get $found $key]} {
            dict set found $key $time
          }
        }
        $paths finish
        dict for {key time} $found {
          dict lappend delays $key $time
        }
        dict lappend slews [list $name $side $transition] [expr {[$vertex slew $transition $side] * 1e12}]
      }
    }
  }
}
foreach port $outputs given $given_loads {
  set_load -min [sta::capacitance_sta_ui [lindex $given 0]] $port
  set_load -max [sta::capacitance_sta_ui [lindex $given 1]] $port
}
read_spef $output_spef_name
file delete $output_spef_name

# liberty text
proc values {numbers} {
  return [join [lmap number $numbers {format %.4f $number}] ", "]
}

proc timing_group {related type constraints} {
  set text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
  dict for {table numbers} $constraints {
    append text "        $table\(scalar\) \{\n          values(\"[values $numbers]\");\n        \}\n"
  }
  return "$text      \}\n"
}

set lines {}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set conditions [dict get {slow {1 0.63 100} typical {1 0.7 25} fast {1 0.77 0}} $corner]
lappend lines "library ($library_name) \{" \
  "  /* written by flow/timing_model.tcl (make views) from flat timing of the final layout */" \
  "  /* The arcs already carry the timing derates of the block's sign-off constraints, so the top must not derate" \
  "     them again, for instance with set_timing_derate -cell_delay on this cell. Each output has a late and an early" \
  "     clock-to-output arc, in modes late and early of path, and both are always active. */" \
  "  delay_model : table_lookup;" \
  "  time_unit : \"1ps\";" \
  "  capacitive_load_unit (1,ff);" \
  "  voltage_unit : \"1V\";" \
  "  current_unit : \"1mA\";" \
  "  pulling_resistance_unit : \"1kohm\";" \
  "  leakage_power_unit : \"1pW\";" \
  "  input_threshold_pct_rise : 50;" \
  "  input_threshold_pct_fall : 50;" \
  "  output_threshold_pct_rise : 50;" \
  "  output_threshold_pct_fall : 50;" \
  "  slew_lower_threshold_pct_rise : 10;" \
  "  slew_lower_threshold_pct_fall : 10;" \
  "  slew_upper_threshold_pct_rise : 90;" \
  "  slew_upper_threshold_pct_fall : 90;" \
  "  slew_derate_from_library : 1;" \
  "  nom_process : [lindex $conditions 0];" \
  "  nom_voltage : [lindex $conditions 1];" \
  "  nom_temperature : [lindex $conditions 2];" \
  "  voltage_map (VDD, [lindex $conditions 1]);" \
  "  voltage_map (VSS, 0);" \
  "  lu_table_template (output_load) \{" \
  "    variable_1 : total_output_net_capacitance;" \
  "    index_1 (\"[values $loads]\");" \
  "  \}"

# buses and pins
set ports {}
set buses {}
set pins {}
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  set name [get_full_name $port]
  dict set ports $name $port
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    lappend pins $name
  }
}
dict for {bus bits} $buses {
  set bits [lsort -integer $bits]
  lappend lines "  type ($bus) \{" "    base_type : array;" "    data_type : bit;" "    bit_width : [llength $bits];" \
    "    bit_from : [lindex $bits end];" "    bit_to : [lindex $bits 0];" "  \}"
}

lappend lines "  cell ($::env(DESIGN_NAME)) \{" \
  "    area : [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]];" \
  "    is_macro_cell : true;" \
  "    mode_definition (path) \{" "      mode_value (late) \{ \}" "      mode_value (early) \{ \}" "    \}" \
  "    pg_pin (VDD) \{" "      voltage_name : VDD;" "      pg_type : primary_power;" "    \}" \
  "    pg_pin (VSS) \{" "      voltage_name : VSS;" "      pg_type : primary_ground;" "    \}"

proc pin_group {name} {
  global scene checks insertion delays slews clock_pins ports loads
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  set text "    pin(\"$name\") \{\n      direction : $direction;\n"
  if {$direction eq "input"} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set capacitance [[sta::find_net [$net getName]] capacitance $scene max]
    append text "      capacitance : [format %.4f [expr {$capacitance * 1e15}]];\n"
  }
  dict for {clock pin} $clock_pins {
    if {$pin ne $name} continue
    append text "      clock : true;\n"
    foreach side {min max} {
      set rise [dict get $insertion $clock $side rise]
      set fall [dict get $insertion $clock $side fall]
      append text "      timing() \{\n        timing_sense : positive_unate;\n        timing_type : ${side}_clock_tree_path;\n" \
        "        cell_rise(scalar) \{\n          values(\"[values $rise]\");\n        \}\n" \
        "        cell_fall(scalar) \{\n          values(\"[values $fall]\");\n        \}\n      \}\n"
    }
  }
  if {[dict exists $checks $name]} {
    dict for {related types} [dict get $checks $name] {
      foreach type [lsort -decreasing [dict keys $types]] {
        set constraints {}
        foreach transition {rise fall} {
          if {[dict exists $types $type $transition]} {
            dict set constraints ${transition}_constraint [dict get $types $type $transition]
          }
        }
        append text [timing_group $related $type $constraints]
      }
    }
  }
  dict for {key times} $delays {
    lassign $key output related edge side transition
    if {$output ne $name || $side ne "max" || $transition ne "rise"} continue
    # the late arc goes first, since views-bad plants its slower arc in the first table of the pin
    foreach side {max min} mode {late early} {
      append text "      timing() \{\n        mode (path, \"$mode\");\n        related_pin : \"$related\";\n" \
        "        timing_type : [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}];\n"
      foreach transition {rise fall} {
        set key [list $name $related $edge $side $transition]
        if {![dict exists $delays $key] || [llength [dict get $delays $key]] != [llength $loads]} {
          utl::error FLW 994 "$name has no $side $transition arrival from $related at some load"
        }
        append text "        cell_$transition\(output_load\) \{\n          values(\"[values [dict get $delays $key]]\");\n        \}\n" \
          "        ${transition}_transition\(output_load\) \{\n          values(\"[values [dict get $slews [list $name $side $transition]]]\");\n        \}\n"
      }
      append text "      \}\n"
    }
  }
  return "$text    \}"
}

foreach name [lsort -dictionary $pins] {
  lappend lines [pin_group $name]
}
dict for {bus bits} $buses {
  set direction [get_property [dict get $ports $bus\[[lindex $bits 0]\]] direction]
  lappend lines "    bus ($bus) \{" "      bus_type : $bus;" "      direction : $direction;"
  foreach bit [lsort -integer -decreasing $bits] {
    lappend lines [pin_group $bus\[$bit\]]
  }
  lappend lines "    \}"
}
lappend lines "  \}" "\}"

set file [open $::env(VIEW_OUT) w]
puts $file [join $lines \n]
close $file
utl::info FLW 993 "timing model $library_name: [dict size $checks] inputs with checks, [llength $outputs] outputs"
