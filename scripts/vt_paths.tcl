set check_name "vt paths"
foreach name {CORNER PLATFORM_DIR LAYOUT_DEF SPEF FUNC_SDC REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $check_name: $name is not set"
    exit 1
  }
}
foreach name {LAYOUT_DEF SPEF FUNC_SDC} {
  if { ![file readable $::env($name)] } {
    puts "FAIL $check_name: cannot read $::env($name)"
    exit 1
  }
}
source [file join [file dirname [info script]] layout_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] timer_settings.tcl]

set floor [expr { [info exists ::env(SLACK_FLOOR)] ? $::env(SLACK_FLOOR) : 0.0 }]
set classes {"register to register" "input" "output" "into SRAM" "out of SRAM" "reset" "clock gate enable"}
set bins {{below 10} 10 {10 to 30} 30 {30 to 60} 60 {60 and more} 1e30}

# slvt logic cells and their output pins
set logic 0
set slvt {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { $master in $macros || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] } {
    puts "FAIL $check_name: [get_full_name $cell] has the master $master, neither a macro nor a cell of a known flavour"
    exit 1
  }
  incr logic
  if { $flavour eq "SL" } {
    lappend slvt $cell
  }
}
if { [llength $slvt] == 0 } {
  puts "FAIL $check_name: no SLVT cell among the $logic logic cells of $::env(LAYOUT_DEF)"
  exit 1
}
puts "[llength $slvt] SLVT of $logic logic cells"

proc unit_of { name } {
  if { [regexp {^(u_[A-Za-z0-9_]+)} $name -> unit] } {
    return $unit
  }
  if { [string match scan_* $name] } {
    return "scan"
  }
  return ""
}

proc instance_of { pin_name } {
  set slash [string last / $pin_name]
  if { $slash < 0 } {
    return ""
  }
  return [string range $pin_name 0 [expr { $slash - 1 }]]
}

# names are looked up exactly, since the bus brackets in them would read as patterns
proc master_of { instance_name } {
  set cell [sta::find_instance $instance_name]
  if { $cell eq "NULL" || $cell eq "" } {
    return ""
  }
  return [get_property $cell ref_name]
}

# class of a path from its two ends; a clock gate enable or a reset takes the path
# whatever the other end is
proc path_class { start end } {
  global macros
  set start_instance [instance_of $start]
  set end_instance [instance_of $end]
  if { $start in {rst_n cfg_rst_n} } {
    return "reset"
  }
  if { [string match ICG* [master_of $end_instance]] } {
    return "clock gate enable"
  }
  if { [master_of $start_instance] in $macros } {
    return "out of SRAM"
  }
  if { [master_of $end_instance] in $macros } {
    return "into SRAM"
  }
  if { $start_instance eq "" } {
    return "input"
  }
  if { $end_instance eq "" } {
    return "output"
  }
  return "register to register"
}

# The unit of a cell named by number is that of the nearest named cell on its worst
# path, looking back to its drivers first and then forward to its loads.
proc path_unit { names at } {
  for { set i $at } { $i >= 0 } { incr i -1 } {
    set unit [unit_of [lindex $names $i]]
    if { $unit ne "" } {
      return $unit
    }
  }
  for { set i $at } { $i < [llength $names] } { incr i } {
    set unit [unit_of [lindex $names $i]]
    if { $unit ne "" } {
      return $unit
    }
  }
  return "ports"
}

# Path ends lapse at the next pin query, so each is copied out first as its slack,
# pin names and arrivals.
proc path_data { path_end } {
  set points [get_property $path_end points]
  return [list [get_property $path_end slack] \
            [lmap point $points { get_full_name [get_property $point pin] }] \
            [lmap point $points { get_property $point arrival }]]
}

# worst slack through each output pin
set pending [dict create]
set record [dict create]
foreach cell $slvt {
  set name [get_full_name $cell]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if { [llength $outputs] == 0 } {
    puts "FAIL $check_name: the SLVT cell $name has no output pin"
    exit 1
  }
  set worst ""
  set clock 0
  foreach pin $outputs {
    if { [sta::is_clock $pin] } {
      set clock 1
    }
    set slack [get_property $pin slack_max]
    if { ![string is double -strict $slack] } {
      puts "FAIL $check_name: cannot read the slack '$slack' of [get_full_name $pin]"
      exit 1
    }
    if { $worst eq "" || $slack < [lindex $worst 1] } {
      set worst [list [get_full_name $pin] $slack]
    }
  }
  lassign $worst pin slack
  if { $clock } {
    set unit [unit_of $name]
    dict set record $name [list [get_property $cell ref_name] [expr { $unit eq "" ? "clock tree" : $unit }] "clock tree" "" "" ""]
  } elseif { $slack > 1e20 } {
    dict set record $name [list [get_property $cell ref_name] [unit_of $name] "no timed path" "" "" ""]
  } else {
    dict set pending $pin [list $name $slack]
  }
}
puts "[dict size $pending] SLVT cells on timed paths"

# A pin's own slack leaves out the clock reconvergence credit that a path end takes,
# so it can only be lower than that of the worst path through the pin. The worst path
# to every endpoint is the worst through each pin on it whose slack it equals; the
# pins left are traced one at a time.
proc take_path { data { traced "" } } {
  upvar pending pending record record
  lassign $data slack names arrivals
  set class [path_class [lindex $names 0] [lindex $names end]]
  set at 0
  foreach pin $names {
    if { [dict exists $pending $pin] } {
      lassign [dict get $pending $pin] cell pin_slack
      if { abs($pin_slack - $slack) < 0.01 || $pin eq $traced } {
        # a launching register's delay counts from its clock pin, read once the paths are in
        set delay [expr { $at > 0 ? [lindex $arrivals $at] - [lindex $arrivals [expr { $at - 1 }]] \
                            : "launch [lindex $arrivals 0]" }]
        dict set record $cell [list [master_of $cell] [path_unit $names $at] $class $pin $slack $delay]
        dict unset pending $pin
      }
    }
    incr at
  }
}

foreach data [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
                path_data $path_end }] {
  take_path $data
}
set traced [dict size $pending]
puts "$traced pins left after the endpoint paths"
# One path comes from each path group, so the worst of them is taken. A traced path can
# also fall below the pin's own slack, and then the path's slack is the one kept.
set below 0
foreach pin [dict keys $pending] {
  if { ![dict exists $pending $pin] } {
    continue
  }
  set worst ""
  foreach candidate [find_timing_paths -through [sta::find_pin $pin] -path_delay max -group_path_count 1 \
                       -endpoint_path_count 1] {
    set data [path_data $candidate]
    if { $worst eq "" || [lindex $data 0] < [lindex $worst 0] } {
      set worst $data
    }
  }
  if { $worst eq "" } {
    puts "FAIL $check_name: no setup path through $pin, slack [lindex [dict get $pending $pin] 1]"
    exit 1
  }
  if { [lindex $worst 0] < [lindex [dict get $pending $pin] 1] - 1.0 } {
    incr below
  }
  take_path $worst $pin
  if { [dict exists $pending $pin] } {
    puts "FAIL $check_name: the worst path through $pin does not pass the pin"
    exit 1
  }
}

# The LVT delay is taken as the cell's own delay on its worst path times a fixed
# ratio, so the slew that an LVT cell passes on to its loads is left out. The first
# ratio is the 95th percentile of LVT over SLVT delay in the SS tables of the 200 cell
# pairs (entries of 5 ps and more), the second the 99th.
set ratios [expr { [info exists ::env(DELAY_RATIOS)] ? $::env(DELAY_RATIOS) : {1.40 1.83} }]

proc same_footprint { slvt_master lvt_master } {
  set first [[ord::get_db] findMaster $slvt_master]
  set second [[ord::get_db] findMaster $lvt_master]
  return [expr { $first ne "NULL" && $second ne "NULL" && [$first getWidth] == [$second getWidth] \
                   && [$first getHeight] == [$second getHeight] }]
}

dict for {cell fields} $record {
  lassign $fields master unit class pin slack delay
  if { $pin eq "" } {
    continue
  }
  if { [lindex $delay 0] eq "launch" } {
    set clock_pin [sta::find_pin $cell/CLK]
    if { $clock_pin eq "NULL" || $clock_pin eq "" } {
      puts "FAIL $check_name: the launching cell $cell has no pin CLK"
      exit 1
    }
    set delay [expr { [lindex $delay 1] - [get_property $clock_pin arrival_max_rise] }]
    set fields [lreplace $fields 5 5 $delay]
    dict set record $cell $fields
  }
  regsub {_SL$} $master {_L} lvt
  if { [get_lib_cells -quiet */$lvt] eq "" || ![same_footprint $master $lvt] } {
    dict set record $cell [lreplace $fields 5 5 ""]
  }
}

# sums
set units {}
set counts [dict create]
set lvt_counts [dict create]
set bin_counts [dict create]
set delays {}
dict for {cell fields} $record {
  lassign $fields master unit class pin slack delay
  if { $unit eq "" } {
    set unit "unnamed"
  }
  if { $unit ni $units } {
    lappend units $unit
  }
  dict incr counts "$unit,$class"
  dict incr counts "$unit,all"
  dict incr counts "all,$class"
  dict incr counts "all,all"
  if { $pin eq "" } {
    continue
  }
  foreach {bin bound} $bins {
    if { $slack < $bound } {
      dict incr bin_counts "$bin,$class"
      dict incr bin_counts "$bin,all"
      break
    }
  }
  if { $delay ne "" } {
    lappend delays $delay
    foreach ratio $ratios {
      if { $slack - ($ratio - 1.0) * $delay >= $floor } {
        dict incr lvt_counts "$ratio,$unit"
        dict incr lvt_counts "$ratio,all"
        foreach {bin bound} $bins {
          if { $slack < $bound } {
            dict incr lvt_counts "$ratio,bin $bin"
            break
          }
        }
      }
    }
  }
}

proc count { table key } {
  return [expr { [dict exists $table $key] ? [dict get $table $key] : 0 }]
}

set columns [concat $classes {"clock tree" "no timed path"}]
set headings {reg-reg input output "into SRAM" "out SRAM" reset "gate en" "clock tree" untimed}
set lines {}
lappend lines "SLVT cells of $::env(LAYOUT_DEF) at $corner: [llength $slvt] of $logic logic cells\
([format %.2f [expr { 100.0 * [llength $slvt] / $logic }]]%)"
lappend lines ""
lappend lines "by unit and class of the worst path through the cell"
set line [format "%-18s" unit]
foreach heading $headings {
  append line [format " %9s" $heading]
}
lappend lines "$line [format %7s all] [format %7s to-LVT]"
set sorted [lsort -integer -decreasing -index 0 [lmap unit $units { list [dict get $counts "$unit,all"] $unit }]]
foreach unit [concat [lmap entry $sorted { lindex $entry 1 }] all] {
  set line [format "%-18s" $unit]
  foreach class $columns {
    append line [format " %9d" [count $counts "$unit,$class"]]
  }
  lappend lines "$line [format %7d [count $counts "$unit,all"]] [format %7d [count $lvt_counts "[lindex $ratios 0],$unit"]]"
}
lappend lines ""
lappend lines "by worst slack through the cell, ps"
set line [format "%-18s" slack]
foreach heading [lrange $headings 0 6] {
  append line [format " %9s" $heading]
}
lappend lines "$line [format %7s all] [format %7s to-LVT]"
foreach {bin bound} $bins {
  set line [format "%-18s" $bin]
  foreach class $classes {
    append line [format " %9d" [count $bin_counts "$bin,$class"]]
  }
  lappend lines "$line [format %7d [count $bin_counts "$bin,all"]] [format %7d [count $lvt_counts "[lindex $ratios 0],bin $bin"]]"
}
lappend lines ""
set judged [llength $delays]
set sorted_delays [lsort -real $delays]
lappend lines "LVT master of the same footprint: $judged cells on timed paths, own delay median\
[format %.1f [lindex $sorted_delays [expr { $judged / 2 }]]] ps, largest [format %.1f [lindex $sorted_delays end]] ps"
lappend lines "traced one at a time: $traced pins, $below of them on a path more than 1 ps below the pin's own slack"
foreach ratio $ratios {
  lappend lines "back to LVT at $ratio times the delay with slack of at least $floor ps: [count $lvt_counts "$ratio,all"]"
}

set listing [open $::env(REPORT).cells w]
puts $listing [format "%-60s %-24s %-16s %-20s %9s %9s" cell master unit class "slack ps" "delay ps"]
dict for {cell fields} $record {
  lassign $fields master unit class pin slack delay
  if { $unit eq "" } {
    set unit "unnamed"
  }
  set slack_text [expr { $slack eq "" ? "-" : [format %.1f $slack] }]
  set delay_text [expr { $delay eq "" ? "-" : [format %.1f $delay] }]
  puts $listing [format "%-60s %-24s %-16s %-20s %9s %9s" $cell $master $unit $class $slack_text $delay_text]
}
close $listing

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "$check_name: pass"
