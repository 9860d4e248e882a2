# Writes a copy of a database with one defect that an own measurement must reject:
#   slvt      every standard cell but the dont_touch spares swapped for its SLVT twin (flow/measure/vt_share.tcl)
#   unplaced  one standard cell left unplaced (flow/measure/utilization.tcl)
#   crowded   the core shrunk to three fifths of its height (flow/measure/utilization.tcl)
#   port      one register's clock pin, not a spare's, moved onto the clock port's net (flow/measure/clock_tree.tcl)
#   hold      the hold buffers between key_data[0] and its register bypassed (flow/measure/port_hold.tcl)
#   cluster   the first spare cluster removed (flow/measure/spares.tcl)
#   tie       one spare input cut from its tie net (flow/measure/spares.tcl)
read_db $::env(MEASURE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set kind $::env(BAD_KIND)
set done 0
switch $kind {
  slvt {
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} continue
      set name [[$inst getMaster] getName]
      if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin; incr done }
      }
    }
  }
  unplaced {
    foreach inst [$block getInsts] {
      if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
        incr done
        break
      }
    }
  }
  crowded {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 3 / 5}]]
    incr done
  }
  port {
    set port_net [[$block findBTerm clk_core] getNet]
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set clock [$inst findITerm CLK]
      if {[$clock getNet] eq "NULL" || [$clock getNet] eq $port_net} continue
      $clock disconnect
      $clock connect $port_net
      incr done
      break
    }
  }
  hold {
    # the register behind key_data[0]'s input buffer and hold buffers is connected to the input buffer's output
    set net [[$block findBTerm {key_data[0]}] getNet]
    set bypass ""
    for {set depth 0} {$depth < 32 && !$done} {incr depth} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
          if {![string match hold* [$inst getName]]} { set bypass $next }
        } elseif {$bypass ne "" && $net ne $bypass && [string match SDF* [[$inst getMaster] getName]]} {
          $iterm disconnect
          $iterm connect $bypass
          incr done
        }
      }
      if {$next eq ""} break
      set net $next
    }
  }
  cluster {
    # dont_touch forbids the removal, so it is lifted first
    set tie_net [$block findNet spare_000_tie]
    if {$tie_net ne "NULL"} { $tie_net setDoNotTouch 0 }
    foreach inst [$block getInsts] {
      if {[string match spare_000_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr done
      }
    }
  }
  tie {
    set inst [$block findInst spare_000_1]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {!$done && [[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          # dont_touch forbids the cut, so it is lifted around it
          set net [$iterm getNet]
          $inst setDoNotTouch 0
          $net setDoNotTouch 0
          $iterm disconnect
          $inst setDoNotTouch 1
          $net setDoNotTouch 1
          incr done
        }
      }
    }
  }
  default { error "unknown defect $kind" }
}
if {!$done} { error "defect $kind found nothing to change" }
puts "bad input $kind: $done changes"
write_db $::env(BAD_ODB)
