set check_name "spef timing"
set spefs $::env(SPEFS)
set env(SPEF) [lindex $spefs 1]
source [file join [file dirname [info script]] layout_corner.tcl]

set out $::env(TIMER_OUT)
set limit $::env(TIMER_LIMIT)
set ends $::env(TIMER_ENDS)
file mkdir $out

proc worst_ends { delay count } {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack] {
    lappend found [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $found
}

proc slack_at { delay name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set pins [get_ports $name]
  }
  set path_ends [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
  if { [llength $path_ends] == 0 } {
    return NaN
  }
  return [get_property [lindex $path_ends 0] slack]
}

# each file is timed as at sign-off: parasitics before and after the constraints, which
# are read again so that the port budgets follow the tree on that file's wires
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]
set results {}
foreach {label spef} $spefs {
  if { ![file exists $spef] } {
    puts "FAIL $check_name: no $spef"
    exit 1
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $spef

  set worst [worst_ends $delay $ends]
  if { [llength $worst] == 0 } {
    puts "FAIL $check_name: no $check path at $corner with $label"
    exit 1
  }
  if { [llength $results] == 0 } {
    set reference_ends [dict keys $worst]
    set reference_label $label
  }
  set same {}
  foreach name $reference_ends {
    lappend same $name [slack_at $delay $name]
  }
  dict set results $label [list [lindex $worst 1] [lindex $worst 0] $same]
  puts [format "%s %s %s: worst slack %.3f ps at %s" $label $check $corner [lindex $worst 1] [lindex $worst 0]]
}

# the same endpoints in every file, against the first
set table [open $out/${check}_$corner.tsv w]
puts $table [join [list endpoint {*}[dict keys $results]] \t]
foreach name $reference_ends {
  set row [list $name]
  foreach label [dict keys $results] {
    lappend row [format %.3f [dict get [lindex [dict get $results $label] 2] $name]]
  }
  puts $table [join $row \t]
}
close $table

set failed 0
lassign [dict get $results $reference_label] reference_slack
foreach label [lrange [dict keys $results] 1 end] {
  lassign [dict get $results $label] slack endpoint same
  set largest 0.0
  foreach name $reference_ends {
    set diff [expr { [dict get $same $name] - [dict get [lindex [dict get $results $reference_label] 2] $name] }]
    if { abs($diff) > abs($largest) } {
      set largest $diff
    }
  }
  set diff [expr { $slack - $reference_slack }]
  puts [format "%s against %s, %s %s: worst %+.3f ps, largest at the same %d endpoints %+.3f ps" \
          $label $reference_label $check $corner $diff [llength $reference_ends] $largest]
  if { abs($diff) > $limit } {
    puts [format "FAIL %s: %s worst %s at %s differs by %+.3f ps, more than %s ps" \
            $check_name $label $check $corner $diff $limit]
    set failed 1
  }
}
if { $failed } {
  exit 1
}
puts "$check_name: pass"
