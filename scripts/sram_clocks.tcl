set check_name "sram clocks"
source [file join [file dirname [info script]] layout_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

# macro groups by instance name, index brackets folded
set groups {}
foreach inst [get_cells *] {
  if { [get_property $inst ref_name] ni $macros } {
    continue
  }
  set group [get_full_name $inst]
  regsub -all {\[[0-9]+\]} $group {[*]} group
  regsub {(\.u_macro)+$} $group {} group
  regsub {\.u_sram$} $group {} group
  dict lappend groups $group $inst
}
if { [dict size $groups] == 0 } {
  puts "FAIL sram clocks: no macros in $::env(LAYOUT_DEF)"
  exit 1
}

# mean clock arrival at the registers of clk
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock clk] {
  if { [get_property [get_property $pin instance] ref_name] in $macros } {
    continue
  }
  set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  incr count
}
set register_mean [expr { $sum / $count }]

set delay [expr { $::env(CHECK) eq "setup" ? "max" : "min" }]
proc worst { paths } {
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format "%.1f" [expr { [get_property [lindex $paths 0] slack] * 1.0 }]]
}

set report [open $::env(REPORT) w]
puts $report [format "%s at %s, registers of clk at %.1f ps mean" $::env(CHECK) $::env(CORNER) $register_mean]
puts $report [format "%-36s %6s %9s %9s %9s %9s" group macros "lead ps" "spread" "into ps" "out of ps"]
foreach group [lsort [dict keys $groups]] {
  set data {}
  set clocks {}
  foreach inst [dict get $groups $group] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if { [get_property $pin lib_pin_name] in {clk wclk rclk} } {
        lappend clocks $pin
      } else {
        lappend data $pin
      }
    }
  }
  set arrivals [lmap pin $clocks { get_property $pin arrival_max_rise }]
  set leads [lmap arrival $arrivals { expr { $register_mean - $arrival } }]
  set mean_lead [expr { [tcl::mathop::+ {*}$leads] / [llength $leads] }]
  set spread [expr { [tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads] }]
  set into [worst [find_timing_paths -to $data -path_delay $delay -group_path_count 1]]
  set out "-"
  if { $delay eq "max" } {
    set out [worst [find_timing_paths -from $clocks -path_delay $delay -group_path_count 1]]
  }
  puts $report [format "%-36s %6d %9.1f %9.1f %9s %9s" $group [llength [dict get $groups $group]] $mean_lead $spread $into $out]
}
close $report
puts "sram clocks: pass"
