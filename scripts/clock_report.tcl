set check_name clocks
source [file join [file dirname [info script]] layout_corner.tcl]
read_sdc $::env(FUNC_SDC)

# nominal delays, so early and late arrival differ only through the slews
unset_timing_derate
set_propagated_clock [all_clocks]

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
  }
}
set clocked_macros {}
set clocked_pins 0

# arrival of the rising edge at a clock pin, midway between early and late
proc arrival { pin clock } {
  with_output_to_variable text [list report_arrival -digits 3 [get_full_name $pin]]
  if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text - early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

proc summary { values } {
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# port registers: the first register behind each signal input and the last ahead
# of each signal output; clocks, resets and scan ports are left out
set signal_inputs {}
foreach port [all_inputs] {
  if { ![regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_en|scan_in.*)$} [get_full_name $port]] } {
    lappend signal_inputs $port
  }
}
set signal_outputs {}
foreach port [all_outputs] {
  if { ![regexp {^scan_out} [get_full_name $port]] } {
    lappend signal_outputs $port
  }
}
set port_registers {}
set port_pins {}
foreach path_end [find_timing_paths -from $signal_inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path_end endpoint]
}
set input_paths [llength $port_pins]
foreach path_end [find_timing_paths -to $signal_outputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
  lappend port_pins [get_property $path_end startpoint]
}
puts "port paths: $input_paths from [llength $signal_inputs] inputs, [expr { [llength $port_pins] - $input_paths }] to [llength $signal_outputs] outputs"
foreach pin $port_pins {
  if { [llength [get_ports -quiet [get_full_name $pin]]] > 0 } {
    continue
  }
  dict set port_registers [get_full_name [$pin instance]] 1
}
if { [dict size $port_registers] == 0 } {
  puts "FAIL clocks: no port register found"
  exit 1
}

set failures 0
set lines [list [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" corner clock sinks count min mean max spread]]
foreach clock {clk cfg_clk} {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    puts "FAIL clocks: the constraints define no clock $clock"
    incr failures
    continue
  }
  set found {registers {} macros {} ports {}}
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set instance [$pin instance]
    set kind [expr { [get_property $instance ref_name] in $macros ? "macros" : "registers" }]
    set time [arrival $pin $clock]
    if { $time eq "" } {
      lappend missing [get_full_name $pin]
      continue
    }
    dict lappend found $kind $time
    incr clocked_pins
    if { [dict exists $port_registers [get_full_name $instance]] } {
      dict lappend found ports $time
    }
    if { $kind eq "macros" } {
      dict set clocked_macros [get_full_name $instance] 1
    }
  }
  if { [llength $missing] > 0 } {
    puts "FAIL clocks: [llength $missing] clock pins of $clock have no arrival, such as [lindex $missing 0]"
    incr failures
  }
  set everything {}
  dict for {kind values} $found {
    if { [llength $values] == 0 } {
      if { $kind eq "registers" } {
        puts "FAIL clocks: no register is clocked by $clock"
        incr failures
      }
      continue
    }
    lassign [summary $values] least mean most
    lappend lines [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $kind [llength $values] \
                     $least $mean $most [expr { $most - $least }]]
    if { $kind ne "ports" } {
      lappend everything {*}$values
    }
    if { $least <= 0.0 } {
      puts "FAIL clocks: $clock reaches its $kind at $least ps, so its tree is not propagated"
      incr failures
    }
  }
  if { [llength $everything] > 0 } {
    lassign [summary $everything] least mean most
    lappend lines [format "%-6s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock all [llength $everything] \
                     $least $mean $most [expr { $most - $least }]]
  }
}

set register_pins [llength [all_registers -clock_pins]]
if { $clocked_pins < $register_pins } {
  puts "FAIL clocks: [expr { $register_pins - $clocked_pins }] of $register_pins register clock pins have no clock arrival"
  incr failures
}
if { [dict size $clocked_macros] != $macro_count } {
  puts "FAIL clocks: [dict size $clocked_macros] of $macro_count macros have a clock arrival"
  incr failures
}

puts [join $lines \n]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report

if { $failures > 0 } {
  puts "clocks $corner: $failures failures"
  exit 1
}
puts "clocks $corner: pass"
