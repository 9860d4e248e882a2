# register and latch clock pins that no clock edge reaches; spare flops have their clock pins tied off until a
# change takes one
proc unclocked_registers {} {
  set clocked {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins { dict set clocked $pin 1 }
  }
  set unclocked {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    if {[dict exists $clocked $pin] || [string match spare_* $name]} continue
    if {[[[$pin instance] cell] name] in [::clock_arrival::macros]} continue
    lappend unclocked $name
  }
  return $unclocked
}
