set check_name "path classes"
source [file join [file dirname [info script]] layout_corner.tcl]

# port budgets count from the mean clock arrival of the routed tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] timer_settings.tcl]

set count $::env(PATHS)
set period [get_property [get_clocks clk] period]

# start and end points by kind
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
set signal_inputs {}
foreach port [all_inputs] {
  if { ![regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_en)$} [get_full_name $port]] } {
    lappend signal_inputs $port
  }
}

# Each timed path falls in exactly one class: a macro's clock pin starts only "out of
# SRAM", and a macro's input pin ends only "into SRAM". cfg_rst_n is left out, since
# its bound of 5 ns is no concern of the core clock.
set classes [list \
  "register to register" [list -from $flop_clocks -to $flop_data] \
  "input to register"    [list -from $signal_inputs -to $flop_data] \
  "register to output"   [list -from $flop_clocks -to [all_outputs]] \
  "into SRAM"            [list -from [concat $flop_clocks $signal_inputs] -to $macro_data] \
  "out of SRAM"          [list -from $macro_clocks] \
  "reset"                [list -from [get_ports rst_n]]]

# worst path of the selection to each endpoint, as {slack start end}, worst first
proc class_paths { selection limit args } {
  set worst [dict create]
  foreach path_end [find_timing_paths {*}$selection -path_delay max -group_path_count $limit \
                      -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    set end [get_full_name [get_property $path_end endpoint]]
    if { ![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0] } {
      dict set worst $end [list $slack [get_full_name [get_property $path_end startpoint]] $end]
    }
  }
  return [lsort -real -index 0 [dict values $worst]]
}

set summary [list [format "%-20s %9s %8s %10s" class "worst ps" failing "TNS ps"]]
set listing [list [format "%-20s %9s  %-60s %s" class "slack ps" startpoint endpoint]]
set failures 0
file delete $::env(REPORT).paths
foreach {class selection} $classes {
  set worst [class_paths $selection $count]
  if { [llength $worst] == 0 } {
    puts "FAIL path classes: no setup path in the class $class"
    incr failures
    continue
  }

  # every failing endpoint of the class; the limit only has to exceed the endpoint count
  set failing 0
  set total 0.0
  foreach path [class_paths $selection 1000000 -slack_max 0] {
    set slack [lindex $path 0]
    if { $slack < 0 } {
      incr failing
      set total [expr { $total + $slack }]
    }
  }
  lappend summary [format "%-20s %9.1f %8d %10.1f" $class [lindex $worst 0 0] $failing $total]
  foreach path [lrange $worst 0 [expr { $count - 1 }]] {
    lassign $path slack start end
    lappend listing [format "%-20s %9.1f  %-60s %s" $class $slack $start $end]
  }

  report_checks {*}$selection -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 1 >> $::env(REPORT).paths
}

set title "setup at $corner of $::env(LAYOUT_DEF), func mode, clk period [format %.1f $period] ps"
puts $title
puts [join $summary \n]
puts [join $listing \n]
set report [open $::env(REPORT) w]
puts $report $title
puts $report [join $summary \n]
puts $report ""
puts $report "$count worst endpoints of each class"
puts $report [join $listing \n]
close $report

if { $failures > 0 } {
  exit 1
}
puts "path classes: pass"
