source [file join [file dirname [info script]] handoff_port_slack.tcl]

set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
set model $::env(HANDOFF_MODEL)
set name [file rootname [file tail $model]]
set tolerance $::env(HANDOFF_TOLERANCE)
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass { message } {
  puts "pass $message"
}

proc finite { value } {
  expr { [string is double -strict $value] && abs($value) < 1e30 }
}

proc read_table { file } {
  set table {}
  set input [open $file]
  while { [gets $input line] >= 0 } {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $input
  return $table
}

# clock of each arc and minimum period of each clock pin, from the model's text
set related {}
set model_periods {}
set pin ""
set period_next 0
set input [open $model]
while { [gets $input line] >= 0 } {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line - pin] } {
    set period_next 0
  } elseif { [regexp {related_pin : "(\w+)";} $line - clock] } {
    dict lappend related $pin $clock
  } elseif { [string match "*timing_type : minimum_period;*" $line] } {
    set period_next 1
  } elseif { $period_next && [regexp {values\("([-0-9.]+)"\)} $line - period] } {
    dict set model_periods $pin $period
    set period_next 0
  }
}
close $input

# scan chains 0 to 14 are timed to clk and chain 15 to cfg_clk
set wrong {}
foreach direction {in out} {
  for {set chain 0} {$chain < 16} {incr chain} {
    set port "scan_$direction\[$chain\]"
    set clock [expr { $chain < 15 ? "clk" : "cfg_clk" }]
    set clocks [expr { [dict exists $related $port] ? [lsort -unique [dict get $related $port]] : {} }]
    if { $clocks ne [list $clock] } {
      lappend wrong "$port ($clocks)"
    }
  }
}
if { [llength $wrong] > 0 } {
  fail "$name: scan ports without arcs to their chain clock alone: [lrange $wrong 0 7]"
} else {
  pass "$name: every scan port has arcs to its chain clock"
}

# Minimum period of each clock against the layout. A model period above the
# layout's is only pessimistic, so the tolerance applies below it.
set layout_periods [read_table $::env(HANDOFF_LAYOUT_PERIODS)]
dict for {clock period} $layout_periods {
  if { ![dict exists $model_periods $clock] } {
    fail "$name: clock $clock has no minimum period"
    continue
  }
  set line [format "%s: minimum period of %s %.2f ps, layout %.2f ps" $name $clock [dict get $model_periods $clock] [lindex $period 0]]
  if { [dict get $model_periods $clock] < [lindex $period 0] - $tolerance } {
    fail $line
  } else {
    pass $line
  }
}

# the wrapper of flow/handoff_check_timing.tcl
read_liberty $model
read_verilog $out/work/${top}_wrapper.v
link_design ${top}_wrapper
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group cfg_clk
set work $out/work
write_port_slacks $work/${name}_model_slacks.txt

# Ports named by an exception are left out of the comparison, and so are the clock
# ports, whose minimum period is compared above. The model keeps no
# exception with -to and folds the clock insertion into its arcs, where
# -ignore_clock_latency cannot take it out again.
set excepted {}
set input [open $::env(HANDOFF_SDC)]
while { [gets $input line] >= 0 } {
  if { [regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\M} $line] } {
    foreach {- list} [regexp -all -inline {\[get_ports \{([^\]]*)\}\]} $line] {
      foreach port [regsub -all {[\{\}]} $list ""] {
        dict set excepted $port 1
      }
    }
  }
}
close $input

# port slacks against the layout's at the same corner and mode
set layout [read_table $::env(HANDOFF_LAYOUT_SLACKS)]
set here [read_table $work/${name}_model_slacks.txt]
set largest 0.0
set largest_port ""
set compared 0
set differ {}
set untimed {}
set extra {}
dict for {port slacks} $layout {
  if { [dict exists $excepted $port] || [dict exists $model_periods $port] } {
    continue
  }
  if { ![dict exists $here $port] } {
    lappend differ "$port (missing)"
    continue
  }
  incr compared
  foreach there $slacks model [dict get $here $port] {
    if { [finite $there] && [finite $model] } {
      set difference [expr { abs($model - $there) }]
      if { $difference > $largest } {
        set largest $difference
        set largest_port $port
      }
      if { $difference > $tolerance } {
        lappend differ [format "%s (%.2f against %.2f)" $port $model $there]
      }
    } elseif { [finite $there] } {
      lappend untimed $port
    } elseif { [finite $model] } {
      lappend extra $port
    }
  }
}
if { $compared == 0 } {
  fail "$name: no port to compare with the layout"
}
set differ [lsort -unique $differ]
set untimed [lsort -unique $untimed]
set extra [lsort -unique $extra]
if { [llength $untimed] > 0 } {
  fail "$name: [llength $untimed] ports timed in the layout have no arc in the model: [lrange $untimed 0 7]"
}

# A port that the model times and the layout does not would be trusted at the top
# with nothing behind it, so it fails unless listed with its reason.
set listed {}
if { [info exists ::env(HANDOFF_UNTIMED)] && $::env(HANDOFF_UNTIMED) ne "" } {
  set input [open $::env(HANDOFF_UNTIMED)]
  while { [gets $input line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [llength $line] < 4 } {
      fail "$name: $::env(HANDOFF_UNTIMED) lists [lindex $line 0] without a reason"
      continue
    }
    dict set listed [lindex $line 0] [lrange $line 1 end]
  }
  close $input
}
set unlisted {}
foreach port $extra {
  if { ![dict exists $listed $port] } {
    lappend unlisted $port
  }
}
if { [llength $unlisted] > 0 } {
  fail "$name: [llength $unlisted] ports with an arc in the model are untimed in the layout: [lrange $unlisted 0 7]"
} else {
  pass "$name: every port with an arc in the model is timed in the layout ([llength $extra] listed)"
}
if { [llength $differ] > 0 } {
  fail "$name: [llength $differ] port slacks differ from the layout's by more than $tolerance ps: [lrange $differ 0 5]"
} else {
  pass [format "%s: port slacks within %.2f ps of the layout's on %d ports (largest at %s), %d ports under exceptions left out" \
          $name $largest $compared $largest_port [dict size $excepted]]
}

if { $failures > 0 } {
  puts "timing model against layout: $failures failures"
  exit 1
}
puts "timing model against layout: pass"
