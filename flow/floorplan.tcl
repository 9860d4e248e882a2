global dbu halo access channel_fill hold_buffers_per_input hold_buffer_area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# keep-out around each macro, and the room for pin access on each side of a channel
set halo 1.0
set access 2.0
set mouth 5.0
set channel_fill 0.5
set hold_buffers_per_input 5
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 930 "$master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc width_of {inst} {
  expr {double([[$inst getMaster] getWidth]) / $::dbu}
}

proc height_of {inst} {
  expr {double([[$inst getMaster] getHeight]) / $::dbu}
}

proc input_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# macros on the M4 track pitch in y, so that their pins sit on tracks
proc place_macro {inst x y orientation} {
  set x [snap $x 0.001]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
}

# a channel holds each bordering macro's pin access and about five hold buffers on every input
proc channel_width {args} {
  set inputs 0
  set height 0.0
  foreach inst $args {
    incr inputs [input_pins $inst]
    set height [expr {max($height, [height_of $inst])}]
  }
  set buffer_width [expr {$inputs * $::hold_buffers_per_input * $::hold_buffer_area / ($height * $::channel_fill)}]
  expr {ceil(([llength $args] * ($::halo + $::access) + $buffer_width) / 0.054) * 0.054}
}

# a facing pair: the west macro mirrored so that both pin edges face the channel
proc place_pair {left right x y} {
  set channel [channel_width $left $right]
  place_macro $left $x $y MY
  place_macro $right [expr {$x + [width_of $left] + $channel}] $y R0
  utl::info FLW 931 [format "pair %s / %s: channel %.2f um" [$left getName] [$right getName] $channel]
  return [expr {2 * [width_of $left] + $channel}]
}

# macros
set tree {}
set levels 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr levels
  }
}
for {set level 1} {$level <= $levels} {incr level} {
  lappend tree [find_macro fakeram_256x64 "^g_level\\\[$level\\\]\\.u_tree_stage\\..*u_macro\$"]
}
set rule_a_low [find_macro fakeram_256x128 {^u_verifier\.u_sram_a_low\..*u_macro$}]
set rule_a_high [find_macro fakeram_256x128 {^u_verifier\.u_sram_a_high\..*u_macro$}]
set rule_b_low [find_macro fakeram_256x128 {^u_verifier\.u_sram_b_low\..*u_macro$}]
set rule_b_high [find_macro fakeram_256x128 {^u_verifier\.u_sram_b_high\..*u_macro$}]
set counter {}
foreach index {0 1 2 3} {
  lappend counter [find_macro fakeregfile_128x64 "^u_counters\\.g_sram\\\[$index\\\]\\..*u_macro\$"]
}
set policer [find_macro fakeregfile_64x64 {^u_policers\..*u_macro$}]

# north edge, west to east: tree levels in facing pairs; an odd last level goes south, beside the rule banks
set tree_height [height_of [lindex $tree 0]]
set north_y [expr {$core_top - $tree_height}]
set last_level ""
if {[llength $tree] % 2 == 1} {
  set last_level [lindex $tree end]
  set tree [lrange $tree 0 end-1]
}
set x $core_left
foreach {left right} $tree {
  set x [expr {$x + [place_pair $left $right $x $north_y] + 2 * $halo}]
  soft_blockage [expr {[width_of $left] + [[$left getBBox] xMin] / double($dbu)}] [expr {$north_y - $mouth}] \
    [expr {[[$right getBBox] xMin] / double($dbu)}] $core_top
}
set tree_east [expr {$x - 2 * $halo}]

# counter pairs in the north-east and south-east corners
set counter_width [expr {2 * [width_of [lindex $counter 0]] + [channel_width {*}[lrange $counter 0 1]]}]
set counter_height [height_of [lindex $counter 0]]
set counter_west [expr {$core_right - $counter_width}]
place_pair {*}[lrange $counter 0 1] $counter_west [expr {$core_top - $counter_height}]
place_pair {*}[lrange $counter 2 3] $counter_west $core_bottom
foreach {left right} $counter {
  set channel_left [expr {[[$left getBBox] xMax] / double($dbu)}]
  set channel_right [expr {[[$right getBBox] xMin] / double($dbu)}]
  set bottom [expr {[[$left getBBox] yMin] / double($dbu)}]
  if {$bottom > $core_bottom} {
    soft_blockage $channel_left [expr {$bottom - $mouth}] $channel_right $core_top
  } else {
    soft_blockage $channel_left $core_bottom $channel_right [expr {$bottom + $counter_height + $mouth}]
  }
}

# policer on the east edge, halfway between the counter pairs, pins to the west
set policer_x [expr {$core_right - [width_of $policer]}]
set policer_y [expr {($core_top + $core_bottom - [height_of $policer]) / 2}]
place_macro $policer $policer_x $policer_y R0
soft_blockage [expr {$policer_x - $mouth}] $policer_y $policer_x [expr {$policer_y + [height_of $policer]}]

# rule banks A then B flush with the south edge, centred, and clear of the tree row where they would not fit under it
set rule_height [height_of $rule_a_low]
set rule_pair_width [expr {2 * [width_of $rule_a_low] + [channel_width $rule_a_low $rule_a_high]}]
set rule_width [expr {2 * $rule_pair_width + 2 * $halo}]
set rule_x [expr {($core_left + $core_right - $rule_width) / 2}]
set clearance 5.0
if {$core_top - $core_bottom - $tree_height - $rule_height < 20.0} {
  set rule_x [expr {max($rule_x, $tree_east + $clearance)}]
}
set rule_x [expr {min($rule_x, $counter_west - $clearance - $rule_width)}]
if {$rule_x < $core_left || ($core_top - $core_bottom - $tree_height - $rule_height < 20.0 && $rule_x < $tree_east + $clearance)} {
  utl::error FLW 932 [format "the rule banks (%.1f um wide) do not fit between the tree row and the counters" $rule_width]
}
set rule_west $rule_x
foreach {left right} [list $rule_a_low $rule_a_high $rule_b_low $rule_b_high] {
  set pair_width [place_pair $left $right $rule_x $core_bottom]
  soft_blockage [expr {$rule_x + [width_of $left]}] $core_bottom \
    [expr {$rule_x + $pair_width - [width_of $right]}] [expr {$core_bottom + $rule_height + $mouth}]
  set rule_x [expr {$rule_x + $pair_width + 2 * $halo}]
}

# an odd last tree level on the south edge just west of bank A, pins east toward the verifier
if {$last_level ne ""} {
  set channel [channel_width $last_level]
  set last_x [expr {$rule_west - 2 * $halo - $channel - [width_of $last_level]}]
  if {$last_x < $core_left} {
    utl::error FLW 933 "the last tree level does not fit west of the rule banks"
  }
  place_macro $last_level $last_x $core_bottom MY
  utl::info FLW 934 [format "last level %s: channel %.2f um" [$last_level getName] $channel]
  set channel_west [expr {$last_x + [width_of $last_level]}]
  soft_blockage $channel_west $core_bottom [expr {$channel_west + $channel}] [expr {$core_bottom + $tree_height + $mouth}]
}

# pins
source [file join [file dirname [info script]] pins.tcl]
