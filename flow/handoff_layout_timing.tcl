source [file join [file dirname [info script]] handoff_port_slack.tcl]

set top $::env(HANDOFF_TOP)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_OUT)/$top.v
link_design $top
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The models leave out exceptions with -to, and with them the bounds between the two
# clocks. Those paths are taken out here as well, so that the ports compare alike.
set_clock_groups -asynchronous -group clk -group cfg_clk

report_worst_slack -max
report_worst_slack -min

# An input that drives no pin still gets a slack from its own input delay, which no
# model arc can match, so it is written as untimed.
write_port_slacks $::env(HANDOFF_LAYOUT_SLACKS).all
set input [open $::env(HANDOFF_LAYOUT_SLACKS).all]
set output [open $::env(HANDOFF_LAYOUT_SLACKS) w]
set unloaded 0
while { [gets $input line] >= 0 } {
  set name [lindex $line 0]
  set net [get_nets -quiet $name]
  if { [get_property [get_ports $name] direction] eq "input" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0) } {
    set line [list [lindex $line 0] INF INF]
    incr unloaded
  }
  puts $output $line
}
close $input
close $output
file delete $::env(HANDOFF_LAYOUT_SLACKS).all
puts "inputs that drive no pin: $unloaded"

# shortest period of each clock over its register paths, which a model gives as the
# minimum_period of the clock pin
set periods [open $::env(HANDOFF_LAYOUT_PERIODS) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  with_output_to_variable report [list report_clock_min_period -clocks [get_clocks $clock]]
  puts $report
  if { ![regexp "$clock period_min = (\[-0-9.\]+)" $report - period] } {
    error "no minimum period of $clock: $report"
  }
  puts $periods [list $clock $period]
}
close $periods
