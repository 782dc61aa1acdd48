set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set model $::env(HANDOFF_MODEL)
set model_name [file rootname [file tail $model]]
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass { message } {
  puts "pass $message"
}

# one corner a session, as sign-off times them. With ideal clocks, a session with
# all three took the clock insertion of the linked SS view for every corner.
read_liberty $model

# a wrapper with the netlist's ports around one instance of the block's cell
set netlist [open $out/$top.v]
set declarations {}
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line - direction range name] } {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif { [regexp {^\s*(wire|endmodule)} $line] } {
    break
  }
}
close $netlist
set names [lmap declaration $declarations { lindex $declaration 2 }]
set wrapper [open $out/work/${top}_wrapper.v w]
puts $wrapper "module ${top}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $wrapper "  [join $declaration { }];"
}
puts $wrapper "  $top block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out/work/${top}_wrapper.v
link_design ${top}_wrapper

dict for {clock period} $::env(HANDOFF_PERIODS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_groups -asynchronous -group clk -group cfg_clk
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
set_output_delay 0 -clock clk [all_outputs]

proc worst { report } {
  if { [regexp {\n\S+[^\n]*?\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $report - required arrival slack] } {
    return [list $arrival $slack]
  }
  return {}
}

# clock to output, measured before the inputs get a delay so that the reset's
# combinational arcs stay out of it
with_output_to_variable report [list report_checks -path_delay max -to [all_outputs] -format end]
set clock_to_output [lindex [worst $report] 0]
if { $clock_to_output eq "" } {
  fail "$model_name: no path from clk to an output"
  exit 1
}

# setup and hold at the inputs
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk cfg_clk}]]
with_output_to_variable report [list report_checks -path_delay max -from [all_inputs] -format end]
set setup [lindex [worst $report] 1]
with_output_to_variable report [list report_checks -path_delay min -from [all_inputs] -format end]
set hold [lindex [worst $report] 1]
if { $setup eq "" || $hold eq "" } {
  fail "$model_name: no setup or hold check at an input"
}
pass "$model_name: clock to output $clock_to_output ps, input setup slack $setup ps, input hold slack $hold ps"

# scan ports of each clock, as setup and hold times at the port
foreach clock {clk cfg_clk} chains {{0 14} {15 15}} {
  lassign $chains first last
  set inputs {}
  set outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  set period [dict get $::env(HANDOFF_PERIODS) $clock]
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set_output_delay 0 -clock $clock [get_ports $outputs]
  with_output_to_variable report [list report_checks -path_delay max -from [get_ports $inputs] -format end]
  set scan_setup [lindex [worst $report] 1]
  with_output_to_variable report [list report_checks -path_delay min -from [get_ports $inputs] -format end]
  set scan_hold [lindex [worst $report] 1]
  with_output_to_variable report [list report_checks -path_delay max -to [get_ports $outputs] -format end]
  set scan_output [lindex [worst $report] 0]
  if { $scan_setup eq "" || $scan_hold eq "" || $scan_output eq "" } {
    fail "$model_name: scan ports of $clock without setup, hold or clock to output"
    continue
  }
  pass [format "%s: scan_in\[%s\] setup %.2f ps, hold %.2f ps, clock to scan_out %.2f ps (%s)" \
          $model_name [join [lsort -unique $chains] :] [expr { $period - $scan_setup }] [expr { -$scan_hold }] $scan_output $clock]
}

# a faster corner must give a shorter clock to output than the one before it
set result [open $out/work/clock_to_output_$model_name.txt w]
puts $result $clock_to_output
close $result
if { [info exists ::env(HANDOFF_SLOWER)] } {
  set slower [open $out/work/clock_to_output_$::env(HANDOFF_SLOWER).txt]
  set limit [string trim [read $slower]]
  close $slower
  if { $clock_to_output >= $limit } {
    fail "$model_name: clock to output $clock_to_output ps is not below $limit ps of $::env(HANDOFF_SLOWER)"
  }
}

if { $failures > 0 } {
  puts "timing view check: $failures failures"
  exit 1
}
puts "timing view check: pass"
