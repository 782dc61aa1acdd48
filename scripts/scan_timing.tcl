set check_name "scan timing"
source [file join [file dirname [info script]] layout_corner.tcl]

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] timer_settings.tcl]
report_checks -path_delay min_max -format end > /dev/null

set failures {}
proc fail { message } {
  lappend ::failures $message
}

proc format_slack { slack } {
  if { $slack eq "" } {
    return "untimed"
  }
  return [format %.1f $slack]
}

# registers whose active edge gets no clock: every register and macro here takes
# the rising edge, so a clock pin with no rising arrival is never checked
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  if { [get_property $pin arrival_max_rise] eq "-INF" } {
    lappend unclocked [get_full_name $pin]
  }
}
set lines [list [format "%s mode at %s" $mode $corner] \
  [format "register clock pins: %d, with no rising clock: %d" [llength $clock_pins] [llength $unclocked]]]
foreach name [lrange [lsort -dictionary $unclocked] 0 9] {
  lappend lines "  no clock: $name"
}
if { [llength $unclocked] > 0 } {
  fail "[llength $unclocked] register clock pins get no rising clock in $mode mode"
}

proc worst_slack { selection delay } {
  set path_ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if { [llength $path_ends] == 0 } {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

# scan data pins: every flop on a chain is a scan flop, spares included
if { $mode eq "shift" } {
  set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
  set scan_inputs [get_pins [lmap cell $scan_flops { string cat [get_full_name $cell] /SI }]]
  set flop_count [llength $scan_flops]
  if { $flop_count == 0 || [llength $scan_inputs] != $flop_count } {
    fail "found $flop_count scan flops and [llength $scan_inputs] SI pins"
  }
  foreach delay {max min} check {setup hold} {
    set checked {}
    set worst ""
    set worst_end ""
    foreach path_end [find_timing_paths -to $scan_inputs -path_delay $delay -group_path_count $flop_count \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path_end endpoint]]
      dict set checked $end 1
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_end $end
      }
    }
    lappend lines [format "SI pins with a %s check: %d of %d scan flops, worst %s ps at %s" \
                     $check [dict size $checked] $flop_count [format_slack $worst] $worst_end]
    if { [dict size $checked] != $flop_count } {
      fail "[expr { $flop_count - [dict size $checked] }] SI pins have no $check check"
    }
    if { $worst ne "" && $worst < 0 } {
      fail "scan $check slack [format_slack $worst] ps at $worst_end"
    }
  }
}

# every scan port: the enable to the clock gates, each input to its first flop and
# the last flop of each chain to its output
lappend lines [format "%-14s %10s %10s" port "setup ps" "hold ps"]
set scan_ports [lmap port [get_ports scan_*] { get_full_name $port }]
foreach port [lsort -dictionary $scan_ports] {
  set side [expr { [string match scan_out* $port] ? "-to" : "-from" }]
  set setup [worst_slack [list $side [get_ports $port]] max]
  set hold [worst_slack [list $side [get_ports $port]] min]
  lappend lines [format "%-14s %10s %10s" $port [format_slack $setup] [format_slack $hold]]
  if { $mode eq "shift" } {
    foreach check {setup hold} slack [list $setup $hold] {
      if { $slack eq "" } {
        fail "$port has no $check timing in shift mode"
      } elseif { $slack < 0 } {
        fail "$port $check slack [format_slack $slack] ps"
      }
    }
  }
}

puts [join $lines \n]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
foreach message $failures {
  puts $report "FAIL $message"
}
close $report

foreach message $failures {
  puts "FAIL $check_name: $message"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "$check_name $mode $corner: pass"
