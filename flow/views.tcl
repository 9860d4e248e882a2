# hand-off views of the final layout: the abstract, or the timing model at one corner
# a session loads one corner only, since with several loaded the fast model takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)

if {$::env(VIEW_KIND) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)

  # M7 is blocked only between the reserved tracks, each kept clear by its wire's half width and the spacing
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set clearance [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set edges [list [$die xMin]]
  for {set track 0} {$track < $count} {incr track 3} {
    set x [expr {$origin + $track * $step}]
    lappend edges [expr {$x - $clearance}] [expr {$x + $clearance}]
  }
  lappend edges [$die xMax]
  set rects {}
  foreach {x1 x2} $edges {
    if {$x2 <= $x1} continue
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$x1 / $dbu}] [expr {[$die yMin] / $dbu}] \
      [expr {$x2 / $dbu}] [expr {[$die yMax] / $dbu}]]
  }
  set file [open $::env(VIEW_OUT)]
  set lef [read $file]
  close $file
  set at [string first "    LAYER M7 ;\n" $lef [string first "  OBS" $lef]]
  set end [string first "    LAYER M8 ;" $lef $at]
  if {$at < 0 || $end < 0} { utl::error FLW 990 "no M7 obstruction in the abstract" }
  set lef [string replace $lef $at [expr {$end - 1}] "    LAYER M7 ;\n[join $rects \n]\n"]
  set file [open $::env(VIEW_OUT) w]
  puts $file "# written by flow/views.tcl (make views) from the final layout"
  puts -nonewline $file $lef
  close $file
  utl::info FLW 991 "M7 in the abstract: [llength $rects] blocked strips beside the reserved tracks"
  exit
}

# the model's constraints have no driving cell, which the model would otherwise count into every input arc
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_checks -path_delay min_max -format end
source [file join [file dirname [info script]] timing_model.tcl]
