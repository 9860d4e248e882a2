proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    if {$direction eq "out" && [$iterm isOutputSignal]} { lappend result $iterm }
    if {$direction eq "in" && [$iterm isInputSignal]} { lappend result $iterm }
  }
  return $result
}

# clock domain of a register: follow its clock net up through buffers and gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "none" }
    set next ""
    foreach iterm [signal_iterms $driver in] {
      if {[[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return "none" }
    set net $next
  }
  return "none"
}

proc domain {inst} {
  global domains
  if {[dict exists $domains $inst]} { return [dict get $domains $inst] }
  set root "none"
  foreach iterm [signal_iterms $inst in] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { set root [clock_root [$iterm getNet]] }
  }
  dict set domains $inst $root
  return $root
}

proc is_register {inst} {
  regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  expr {![is_hold $inst] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]}
}

# source of a buffered net: the first driver that is neither a hold buffer nor a plain buffer or inverter
proc source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver ""
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} { set driver [$sink getInst] }
    }
    if {$driver eq ""} { return [list none ""] }
    if {![is_hold $driver] && ![is_repeater $driver]} { return [list inst $driver] }
    set net [[lindex [signal_iterms $driver in] 0] getNet]
  }
  return [list none ""]
}

# end points behind plain buffers and inverters
proc end_points {iterm} {
  set inst [$iterm getInst]
  if {![is_repeater $inst]} { return [list $iterm] }
  set result {}
  foreach out [signal_iterms $inst out] {
    foreach sink [[$out getNet] getITerms] {
      if {$sink ne $out && [$sink isInputSignal]} { lappend result {*}[end_points $sink] }
    }
  }
  return $result
}

# class of one end point of a hold-buffer chain
proc classify {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return "SRAM input" }
  if {$pin eq "SI"} { return "scan shift" }
  lassign [source $iterm] kind driver
  if {$kind eq "port"} { return "input port" }
  if {![is_register $inst]} { return "gate input" }
  if {$kind eq "inst" && [is_register $driver]} {
    if {[domain $driver] ne [domain $inst]} { return "crossing" }
    if {[string match u_key_pipe* [$inst getName]]} { return "key delay line" }
    return "other register to register"
  }
  if {$kind eq "inst" && [[$driver getMaster] isBlock]} { return "SRAM output" }
  return "logic to register"
}

set domains [dict create]
