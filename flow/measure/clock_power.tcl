# power of the clock network in sign-off's power-virus run: tree buffers and gates with the switching of every
# clock net, which holds the register and SRAM clock pins' load, then the registers and the SRAMs
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# cells on the clock nets, from both clock ports down to the register and SRAM clock pins
set clock_cells {}
set queue {}
foreach port {clk_core clk_reg} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $clock_cells $name]} continue
    if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
      dict set clock_cells $name tree
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    }
  }
}

set table $::env(POWER_INSTANCES)
if {![file exists $table]} {
  puts "FAIL: no instance power table at $table"
  exit 1
}
set file [open $table]
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  puts "FAIL: unexpected header in $table: $header"
  exit 1
}
set sums [dict create]
set present [dict create]
set found 0
set total 0.0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    puts "FAIL: unparsed line in $table: $line"
    exit 1
  }
  lassign $fields name cell internal switching leakage power
  set total [expr {$total + $power}]
  set name [string map {\\ {}} $name]
  if {[dict exists $clock_cells $name]} {
    set group "clock tree cells and clock nets"
    dict set present $name 1
    incr found
  } elseif {[regexp {^(SDF|DFF|DLL)} $cell]} {
    set group "registers"
  } elseif {[regexp {^fake} $cell]} {
    set group "SRAMs"
  } else {
    set group "other logic"
  }
  dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + $power : $power}]
  if {$group eq "registers"} {
    dict set sums "registers, internal" [expr {[dict exists $sums "registers, internal"] ? [dict get $sums "registers, internal"] + $internal : $internal}]
  }
}
close $file
set names [dict keys $clock_cells]
if {$found != [llength $names]} {
  set missing [lmap name $names { if {[dict exists $present $name]} continue; set name }]
  puts "FAIL: [llength $missing] of [llength $names] clock cells missing from $table, such as [lrange $missing 0 4]"
  exit 1
}

set out [open $::env(MEASURE_OUT) w]
foreach line [list [format "%-40s %9s %7s" group mW share] \
    {*}[lmap group {"clock tree cells and clock nets" "registers" "registers, internal" "SRAMs" "other logic"} {
      format "%-40s %9.2f %6.1f%%" $group [expr {[dict get $sums $group] * 1e3}] [expr {100.0 * [dict get $sums $group] / $total}]
    }] [format "%-40s %9.2f" total [expr {$total * 1e3}]] [format "clock cells %d" $found]] {
  puts $line
  puts $out $line
}
close $out
