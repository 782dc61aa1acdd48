# the stage stops when the report of the violations left is missing or lists any;
# a first call that leaves some is followed by one more, and routes that close in
# the first call are untouched
source [file join [file dirname [info script]] route_clear.tcl]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

set left [violations_left $drc_report]
if { $left > 0 } {
  set cleared [clear_wires_near_violations $drc_report]
  utl::info FLW 165 "detailed routing left $left violations after its first call; calling it once more with the wires of $cleared nets near them cleared"
  detailed_route {*}$::all_args
  set left [violations_left $drc_report]
  if { $left > 0 } {
    utl::error FLW 163 "detailed routing left $left violations after two calls ($drc_report)"
  }
  utl::info FLW 166 "detailed routing closed in a second call"
} else {
  utl::info FLW 164 "detailed routing closed in one call"
}
