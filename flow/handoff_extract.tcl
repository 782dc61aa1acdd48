source [file join [file dirname [info script]] handoff_load.tcl]

# netlist without the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# parasitics as the ECO and sign-off extract them
source [file join [file dirname [info script]] extract.tcl]
extract_layout $::env(LAYOUT_DEF) $::env(HANDOFF_SPEF) [file join [file dirname $::env(HANDOFF_SPEF)] work extract_spef.log]
