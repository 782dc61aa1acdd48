set check_name "timer compare"
source [file join [file dirname [info script]] layout_corner.tcl]

set timer $::env(TIMER)
set out $::env(TIMER_OUT)
file mkdir $out

if { [info exists ::env(TIMER_SETUP)] } {
  eval $::env(TIMER_SETUP)
}

# as in the sign-off session: parasitics before and after the constraints, on-chip
# variation, and the recovery, removal and gating checks
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# settings and annotation as the timer holds them
set settings [open $out/settings_${corner}_$timer.txt w]
foreach name {sta_crpr_enabled sta_crpr_mode sta_recovery_removal_checks_enabled sta_gated_clock_checks_enabled} {
  puts $settings "$name [set ::$name]"
}
foreach clock {clk cfg_clk} {
  set words [at_mean_arrival $clock]
  if { [llength $words] < 4 } {
    puts "FAIL $check_name: no reference register for $clock"
    exit 1
  }
  puts $settings "reference $clock [get_full_name [lindex $words end]]"
}
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation - unannotated] } {
  puts "FAIL $check_name: no parasitic annotation report"
  exit 1
}
puts $settings "unannotated drivers $unannotated"
close $settings

proc path_report { file args } {
  with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded \
                                  -fields {slew cap input_pins} -digits 2]
  set channel [open $file w]
  puts $channel $text
  close $channel
}

proc find_object { name } {
  foreach command {get_pins get_ports get_cells} {
    set found [$command -quiet $name]
    if { [llength $found] == 1 } {
      return $found
    }
  }
  error "no pin, port or instance named $name"
}

# worst setup and hold path, and the other timer's worst path of the same check
foreach check {setup hold} {
  set delay [dict get {setup max hold min} $check]
  set name ${check}_$corner
  file delete $out/${name}_$timer.txt

  set path_ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $path_ends] == 0 } {
    puts "FAIL $check_name: no $check path at $corner"
    exit 1
  }
  set worst [lindex $path_ends 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  path_report $out/${name}_$timer.rpt -path_delay $delay -from [find_object $start] -to [find_object $end]

  set other $out/${name}_$::env(OTHER_TIMER).txt
  file delete $out/${name}_${timer}_forced.rpt
  if { [file exists $other] } {
    set input [open $other]
    lassign [split [string trim [read $input]] \t] - other_start other_end
    close $input
    path_report $out/${name}_${timer}_forced.rpt -path_delay $delay \
      -from [find_object $other_start] -to [find_object $other_end]
  }

  set result [open $out/${name}_$timer.txt w]
  puts $result [join [list [format %.3f $slack] $start $end] \t]
  close $result
  puts [format "%s %s %s: worst slack %.3f ps, %s to %s" $timer $check $corner $slack $start $end]
}
puts "$check_name: pass"
