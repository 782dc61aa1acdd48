# the stage stops when the report of the violations left is missing or lists any
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

proc violations_left { drc_report } {
  if { ![file exists $drc_report] } {
    utl::error FLW 162 "$drc_report is missing; the violations left are unknown"
  }
  set stream [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $left
}

# A call that leaves a few violations, stuck at a macro edge or a pin, is followed
# by one more call, which goes on from its wires. Routes that close in the first
# call are untouched.
set left [violations_left $drc_report]
if { $left > 0 } {
  utl::info FLW 165 "detailed routing left $left violations after its first call; calling it once more"
  detailed_route {*}$::all_args
  set left [violations_left $drc_report]
  if { $left > 0 } {
    utl::error FLW 163 "detailed routing left $left violations after two calls ($drc_report)"
  }
  utl::info FLW 166 "detailed routing closed in a second call"
} else {
  utl::info FLW 164 "detailed routing closed in one call"
}
