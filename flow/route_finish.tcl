# the route must close in one call of the router, so the stage stops when the
# report of the violations left is missing or lists any
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $drc_report] } {
  utl::error FLW 162 "$drc_report is missing; the violations left are unknown"
}
set stream [open $drc_report]
set left [regexp -all -line {^violation type:} [read $stream]]
close $stream
if { $left > 0 } {
  utl::error FLW 163 "detailed routing left $left violations ($drc_report)"
}
utl::info FLW 164 "detailed routing closed in one call"
