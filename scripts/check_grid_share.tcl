source [file join [file dirname [info script]] track_share.tcl]

set limits {M6 20.0 M7 25.0}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# every routing layer but M1, whose rails cross its own tracks
set rows {}
set failures 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getName] eq "M1" } {
    continue
  }
  set name [$layer getName]
  set limit [expr { [dict exists $limits $name] ? [dict get $limits $name] : "" }]
  dict unset limits $name
  if { [$block findTrackGrid $layer] eq "NULL" } {
    lappend rows [format "%-6s %-11s %7s  %s" $name [string tolower [$layer getDirection]] "-" $limit]
    if { $limit ne "" } {
      puts "FAIL grid share: the layout has no $name tracks"
      incr failures
    }
    continue
  }
  set share [track_share $block $name]
  lappend rows [format "%-6s %-11s %6.1f%%  %s" $name [string tolower [$layer getDirection]] $share \
                  [expr { $limit eq "" ? "" : "$limit%" }]]
  if { $limit ne "" && $share > $limit } {
    puts [format "FAIL grid share: supply metal takes %.1f%% of the %s tracks, limit %.0f%%" $share $name $limit]
    incr failures
  }
}
foreach name [dict keys $limits] {
  puts "FAIL grid share: the technology has no routing layer $name"
  incr failures
}

set table [concat [list [format "%-6s %-11s %7s  %s" layer direction share limit]] $rows]
puts [join $table \n]
set report [open $::env(REPORT) w]
puts $report "supply metal as a share of each layer's routing tracks in the core of $::env(LAYOUT_DEF)"
puts $report [join $table \n]
close $report

if { $failures > 0 } {
  puts "grid share: $failures failures"
  exit 1
}
puts "grid share: pass"
