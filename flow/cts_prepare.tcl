# the router's own timer settings, from its make include
eval $::env(TIMER_SETUP)

# spare cells go in before the tree, so that it clocks the spare flops
source $::env(DESIGN_DIR)/spares.tcl

# clock wires are estimated as M5, where the tree is routed
set_wire_rc -clock -layer M5

# tree cells
set_cts_config -buf_list $::env(CTS_TREE_BUFFERS)

# the tree builder gives macros a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off now and hung on the register tree
# once it is built. Where a clock gate of its own drives a macro pin (the
# power-recovered revision), the gate's clock input is taken off instead, and the
# gate is placed with the tap beside the macro.
proc macro_gate { iterm } {
  set net [$iterm getNet]
  if { [llength [$net getITerms]] != 2 } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]] } {
      return [$other getInst]
    }
  }
  return ""
}

set ::macro_clocks {}
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL" } {
      continue
    }
    set gate [macro_gate $iterm]
    if { $gate eq "" } {
      lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] ""]
      $iterm disconnect
      continue
    }
    set gate_clock [$gate findITerm CLK]
    lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$gate_clock getNet] getName] [$gate getName]]
    $gate_clock disconnect
    if { [info exists ::env(CTS_MACRO_GATE)] } {
      $gate swapMaster [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
    }
    incr gate_count
  }
}
utl::info FLW 140 "[llength $::macro_clocks] macro clock pins held back from the tree, $gate_count of them behind gates of their own"
