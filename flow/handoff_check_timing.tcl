set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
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
read_liberty $out/${top}_$corner.lib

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

create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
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
  fail "$corner: no path from clk to an output"
  exit 1
}

# setup and hold at the inputs
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports {clk cfg_clk}]]
with_output_to_variable report [list report_checks -path_delay max -from [all_inputs] -format end]
set setup [lindex [worst $report] 1]
with_output_to_variable report [list report_checks -path_delay min -from [all_inputs] -format end]
set hold [lindex [worst $report] 1]
if { $setup eq "" || $hold eq "" } {
  fail "$corner: no setup or hold check at an input"
}
pass "$corner: clock to output $clock_to_output ps, input setup slack $setup ps, input hold slack $hold ps"

# a faster corner must give a shorter clock to output than the one before it
set result [open $out/work/clock_to_output_$corner.txt w]
puts $result $clock_to_output
close $result
if { [info exists ::env(HANDOFF_SLOWER)] } {
  set slower [open $out/work/clock_to_output_$::env(HANDOFF_SLOWER).txt]
  set limit [string trim [read $slower]]
  close $slower
  if { $clock_to_output >= $limit } {
    fail "$corner: clock to output $clock_to_output ps is not below $limit ps at $::env(HANDOFF_SLOWER)"
  }
}

if { $failures > 0 } {
  puts "timing view check: $failures failures"
  exit 1
}
puts "timing view check: pass"
