source [file join [file dirname [info script]] handoff_load.tcl]

# the technology LEF has no cut resistance, so the cuts take the platform's via values;
# setRC.tcl gives them in kohm, the unit of the ASAP7 libraries
set cuts 0
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line - name kohm] } {
    set layer [[ord::get_db_tech] findLayer $name]
    if { $layer eq "NULL" } {
      utl::error FLW 190 "extract: no cut layer $name in the technology"
    }
    $layer setResistance [expr { $kohm * 1000.0 }]
    incr cuts
  }
}
close $rc
if { $cuts == 0 } {
  utl::error FLW 191 "extract: no via resistance in $platform/setRC.tcl"
}

# the kit's ten-layer rules, as at sign-off: the platform's seven-layer copy reads
# 3.5% more capacitance on the same layout (runs/extraction-01.rst)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if { [info exists ::env(EXTRACT_RULES)] } {
  set rules $::env(EXTRACT_RULES)
}

# one extraction serves every corner, as at sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
