set check_name "worst paths"
source [file join [file dirname [info script]] layout_corner.tcl]

# port budgets count from the mean clock arrival of the routed tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] timer_settings.tcl]

set check $::env(CHECK)
set delay [dict get {setup max hold min} $check]
set count $::env(PATHS)

# path groups by their start and end
set flop_clocks {}
set macro_clocks {}
foreach pin [all_registers -clock_pins] {
  if { [get_property [$pin instance] ref_name] in $macros } {
    lappend macro_clocks $pin
  } else {
    lappend flop_clocks $pin
  }
}
set flop_data {}
set macro_data {}
foreach pin [all_registers -data_pins] {
  if { [get_property [$pin instance] ref_name] in $macros } {
    lappend macro_data $pin
  } else {
    lappend flop_data $pin
  }
}
# the scan ports carry functional budgets too, so they stand with the others
set signal_inputs {}
foreach port [all_inputs] {
  if { ![regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_en)$} [get_full_name $port]] } {
    lappend signal_inputs $port
  }
}
set signal_outputs [all_outputs]
set reset_inputs [get_ports {rst_n cfg_rst_n}]

set groups [list \
  "register to register" [list -from $flop_clocks -to $flop_data] \
  "input to register"    [list -from $signal_inputs -to [concat $flop_data $macro_data]] \
  "register to output"   [list -from [concat $flop_clocks $macro_clocks] -to $signal_outputs] \
  "into SRAM"            [list -from $flop_clocks -to $macro_data] \
  "out of SRAM"          [list -from $macro_clocks -to $flop_data]]

# the resets have no hold check
if { $check eq "setup" } {
  lappend groups "reset input" [list -from $reset_inputs]
}

set lines [list [format "%-20s %9s  %-60s %s" group "slack ps" startpoint endpoint]]
set failures 0
foreach {group selection} $groups {
  set found {}
  foreach path_end [find_timing_paths {*}$selection -path_delay $delay -group_path_count $count \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend found [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]]]
  }
  if { [llength $found] == 0 } {
    puts "FAIL worst paths: no $check path in the group $group"
    incr failures
    continue
  }
  foreach path [lrange [lsort -real -index 0 $found] 0 [expr { $count - 1 }]] {
    lassign $path slack start end
    lappend lines [format "%-20s %9.1f  %-60s %s" $group $slack $start $end]
  }
}

puts [join $lines \n]
set report [open $::env(REPORT) w]
puts $report "$check paths of $::env(LAYOUT_DEF) at $corner, func mode, $count worst endpoints a group"
puts $report [join $lines \n]
close $report

if { $failures > 0 } {
  exit 1
}
puts "worst paths $check $corner: pass"
