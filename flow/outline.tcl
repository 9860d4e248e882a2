source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set utilization 0.53
set aspect 1.6
set margin 2.16

proc area_of {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
}

# taps: one endcap at each row end and one tap every 25 um, in a checkerboard
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [area_of $tap]
set site_width 0.054
set row_height 0.27
set height 100.0
for {set pass 0} {$pass < 20} {incr pass} {
  set width [expr {$aspect * $height}]
  set rows [expr {floor(($height - 2 * $margin) / $row_height)}]
  set taps [expr {$rows * (2 + ($width - 2 * $margin) / 25.0)}]
  set needed [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
  # core = (1.6 h - 2 m)(h - 2 m)
  set b [expr {-2 * $margin * ($aspect + 1)}]
  set c [expr {4 * $margin * $margin - $needed}]
  set height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
}

# snap the core to rows and sites, and the die around it
set core_height [expr {ceil(($height - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

utl::info FLW 910 [format "cells %.1f um2 after scan swap, macros %.1f um2, taps about %d (%.1f um2)" \
  $cell_area $macro_area [expr {int($taps)}] [expr {$taps * $tap_area}]]
utl::info FLW 911 [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / $core_area}]]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# written by flow/outline.tcl from the synthesized netlist"
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
