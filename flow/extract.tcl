set extract_script [file join [file dirname [file normalize [info script]]] extract_def.tcl]

# the layout goes to OpenROAD as DEF and is extracted there with sign-off's settings;
# the router's own extraction read 9.9% more capacitance than sign-off on the same
# layout, and the worst setup and hold about 4 ps better (runs/extraction-01.rst)
proc extract_layout { def spef log } {
  file delete $spef
  set threads [ord::thread_count]
  if { [catch { exec env -u HANDOFF_LIBS LAYOUT_DEF=$def EXTRACT_SPEF=$spef \
                  openroad -exit -no_init -no_splash -threads $threads $::extract_script >& $log } message] } {
    utl::error FLW 192 "extract: OpenROAD stopped ($message), see $log"
  }
  if { ![file exists $spef] || [file size $spef] == 0 } {
    utl::error FLW 193 "extract: no parasitics in $spef, see $log"
  }
}
