# clock gates at four times the drive: an ICGx1 took 12 to 40 ps at the fast corner to drive its branch's root
# buffer, however far the tree builder put it, which left whole gated branches late; detailed placement after
# the tree makes room for the wider cell
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers, so their
# clock pins leave the clock nets here and join the register tree once it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk_core clk_reg}} {
        lappend ::sram_clock_pins [list $inst [[$iterm getMTerm] getName] [$bterm getName]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 970 "[llength $::sram_clock_pins] SRAM clock pins held back from the tree"

# slew limit on the clock nets at the slow corner, which the tree builder sees, to keep typical slew within 60 ps
set_max_transition -clock_path 90 [all_clocks]
