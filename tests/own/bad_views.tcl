set kind $::env(BAD_KIND)
set from $::env(BAD_FROM)
set out $::env(BAD_DIR)
set design $::env(DESIGN_NAME)
set name [dict get [list arc ${design}_typical.lib pin $design.lef track $design.lef] $kind]

# a copy of the views folder, linked but for the view to be damaged
file mkdir $out
foreach file [glob -directory $from -types f *] {
  file delete $out/[file tail $file]
  if {[file tail $file] ne $name} { file link -symbolic $out/[file tail $file] [file normalize $file] }
}
set file [open $from/$name]
set text [read $file]
close $file

set lines [split $text \n]
set done 0
switch $kind {
  arc {
    # res_valid's clock-to-output delays 10% longer, rise and fall
    set start [string first "pin(\"res_valid\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$start >= 0} {
      set group [string range $text $start [expr {$end - 1}]]
      foreach table {cell_rise cell_fall} {
        set at [string first "$table\(" $group]
        set values [string first "values(\"" $group $at]
        set close [string first "\")" $group $values]
        set numbers [split [string range $group [expr {$values + 8}] [expr {$close - 1}]] ,]
        set scaled [join [lmap number $numbers {format %.5f [expr {[string trim $number] * 1.1}]}] ,]
        set group [string replace $group [expr {$values + 8}] [expr {$close - 1}] $scaled]
        incr done
      }
      set text [string replace $text $start [expr {$end - 1}] $group]
    }
  }
  pin {
    # key_valid 0.24 um along the west edge
    set index [lsearch -exact $lines "  PIN key_valid"]
    if {$index >= 0} {
      set rect [lsearch -start $index -regexp $lines {^\s*RECT }]
      regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} [lindex $lines $rect] -> head x1 y1 x2 y2
      lset lines $rect [format "%s%s %.3f %s %.3f ;" $head $x1 [expr {$y1 + 0.24}] $x2 [expr {$y2 + 0.24}]]
      set text [join $lines \n]
      incr done
    }
  }
  track {
    # the gap after the middle strip of the M7 obstruction closed
    set obstruction [lsearch -exact $lines "  OBS"]
    set layer [lsearch -start $obstruction -exact $lines "    LAYER M7 ;"]
    set strips {}
    for {set index [expr {$layer + 1}]} {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} [lindex $lines $index] -> x1 y1 x2 y2]} {incr index} {
      lappend strips [list $x1 $y1 $x2 $y2]
    }
    set strips [lsort -real -index 0 $strips]
    set middle [expr {[llength $strips] / 2}]
    if {$obstruction >= 0 && $layer >= 0 && [llength $strips] > 1} {
      lassign [lindex $strips $middle] x1 y1 x2 y2
      set next [lindex $strips $middle+1 0]
      set lines [linsert $lines [expr {$layer + 1}] "     RECT  $x2 $y1 $next $y2 ;"]
      set text [join $lines \n]
      incr done
      puts "closed the M7 gap from x $x2 to $next um"
    }
  }
}
if {!$done} { error "defect $kind found nothing to change" }

set file [open $out/$name w]
puts -nonewline $file $text
close $file
puts "bad views $kind: $out/$name"
