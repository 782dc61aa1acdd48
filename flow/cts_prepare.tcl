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
# once it is built
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL" } {
      lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 140 "[llength $::macro_clocks] macro clock pins held back from the tree"
