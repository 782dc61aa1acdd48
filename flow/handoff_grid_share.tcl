source [file join [file dirname [info script]] handoff_load.tcl]
source [file join [file dirname [info script]] .. scripts track_share.tcl]

set limits {M6 20.0 M7 25.0}
set block [ord::get_db_block]

set rows {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  set name [$layer getName]
  set direction [string tolower [$layer getDirection]]
  set limit [expr { [dict exists $limits $name] ? "[dict get $limits $name]%" : "-" }]
  if { [$block findTrackGrid $layer] eq "NULL" } {
    lappend rows [format "%-6s %-11s %13s %7s %7s %7s" $name $direction - 0 - $limit]
    continue
  }
  lassign [track_share $block $name 1] supply tracks share
  lappend rows [format "%-6s %-11s %13.1f %7d %6.1f%% %7s" $name $direction $supply $tracks $share $limit]
}
if { [llength $rows] != 7 } {
  error "grid share: [llength $rows] routing layers, expected M1 to M7"
}

set report [open $::env(HANDOFF_REPORT) w]
puts $report "supply metal on the routing tracks of [$block getName] in the core, routed layout"
puts $report "supply tracks: length that supply metal and its spacing take, in whole tracks across the core"
puts $report "the M1 rails run across the M1 tracks, so the M1 share is the length of those tracks that they cover"
puts $report ""
puts $report [format "%-6s %-11s %13s %7s %7s %7s" layer direction "supply tracks" tracks share limit]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
