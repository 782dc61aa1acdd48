set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# the corner's LVT and SLVT views, the RVT buffer that drives the ports, and the
# macros' single view
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
if { [llength $libraries] != 11 } {
  puts "FAIL clocks: [llength $libraries] standard-cell libraries for $corner, 11 expected"
  exit 1
}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_def $::env(LAYOUT_DEF)
read_sdc $::env(FUNC_SDC)
read_spef $::env(SPEF)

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

set failures 0
set lines [list [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" corner clock sinks count min mean max spread]]
foreach clock {clk cfg_clk} {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    puts "FAIL clocks: the constraints define no clock $clock"
    incr failures
    continue
  }
  set found {registers {} macros {}}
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
    lappend everything {*}$values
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
