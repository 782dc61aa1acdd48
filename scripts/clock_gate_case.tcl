set case_dir [file join [file dirname [info script]] .. tests cases]
set nldm $::env(LIB_DIR)
read_liberty [lindex [glob $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib*] 0]
read_liberty [lindex [glob $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*] 0]
read_verilog $case_dir/clock_gate_case.v
link_design clock_gate_case

create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {enable scan_in data_in scan_en}]
set_output_delay 0 -clock clk [get_ports {data_out scan_out}]

# one way of holding the scan enable a row: none, the port as the shift mode held it,
# the gate's functional enable, and the scan flops' SE pins
set cases {
  free {}
  scan_en_port {set_case_analysis 1 [get_ports scan_en]}
  enable_port {set_case_analysis 1 [get_ports enable]}
  scan_flop_pins {set_case_analysis 1 [get_pins {first/SE second/SE}]}
}
puts [format "%-16s %18s %18s %14s %14s" held "first/CLK rise ps" "first/CLK fall ps" "first/SI checks" "second/SI checks"]
foreach {name command} $cases {
  eval $command
  report_checks -path_delay min_max -format end > /dev/null
  set rise [get_property [get_pins first/CLK] arrival_max_rise]
  set fall [get_property [get_pins first/CLK] arrival_max_fall]
  set counts {}
  foreach pin {first/SI second/SI} {
    set checks 0
    foreach delay {max min} {
      incr checks [llength [find_timing_paths -to [get_pins $pin] -path_delay $delay]]
    }
    lappend counts $checks
  }
  if { $rise eq "" || $fall eq "" } {
    puts "FAIL clock gate case: no arrival read at first/CLK"
    exit 1
  }
  puts [format "%-16s %18s %18s %14s %14s" $name $rise $fall {*}$counts]
  foreach port {scan_en enable} {
    unset_case_analysis [get_ports $port]
  }
  catch { unset_case_analysis [get_pins {first/SE second/SE}] }
}
puts "clock gate case: done"
