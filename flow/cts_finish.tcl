set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# nets of a clock's tree below a net that carry the clock uninverted
proc tree_nets { net } {
  set nets {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    if { !$inverted } {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $master] } {
        lappend pending [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [string match INV* $master] }]]
      }
    }
  }
  return $nets
}

# clock lead of each macro group over the registers' mean arrival, ps at SS.
# A lead moves slack from into-SRAM setup to out-of-SRAM setup and pays the
# macros' 50 ps hold on the write data, address and enables, which would
# otherwise take hold buffers. The integration notes derive the values.
set macro_leads {
  u_index_buffer.*  0
  u_lane*           10
  u_slot_scan.*     25
  u_scoreboard.*    25
  u_row_staging.*   50
  u_return_buffer.* 40
}

# arrivals of the tree as built, at the slow corner
estimate_parasitics -placement
set register_sum 0.0
set register_count 0
set macro_masters {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach pin [all_registers -clock_pins -clock clk] {
  if { [get_property [get_property $pin instance] ref_name] in $macro_masters } {
    continue
  }
  set register_sum [expr { $register_sum + [get_property $pin arrival_max_rise] }]
  incr register_count
}
set register_mean [expr { $register_sum / $register_count }]
utl::info FLW 143 [format "mean clock arrival at %d clk registers %.1f ps" $register_count $register_mean]

# tree net near a point whose arrival plus the tap's delay comes nearest to
# the aim, counting about 0.2 ps a micron of distance
proc nearest_tap { candidates x y aim delay } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_score 0
  foreach candidate $candidates {
    lassign $candidate net arrival points
    set distance ""
    foreach point $points {
      set d [expr { (abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / double($units) }]
      if { $distance eq "" || $d < $distance } {
        set distance $d
      }
    }
    set score [expr { abs($arrival + $delay - $aim) + 0.2 * $distance }]
    if { $best eq "" || $score < $best_score } {
      set best [list $net $arrival]
      set best_score $score
    }
  }
  return $best
}

# every macro clock pin gets a buffer of its own just outside the halo, fed from
# the tree net near the macro whose arrival puts the pin its group's lead ahead of
# the registers. The pin loads 25 fF, as much as fifty flops, so it never shares
# a register leaf.
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]

# a gated pin's tap is chosen with the gate's delay, and moved until it lands near its
# aim; the released levels keep the buffer's delay and one move
set gate_delay 0.0
if { [info exists ::env(CTS_MACRO_GATE_DELAY)] } {
  set gate_delay $::env(CTS_MACRO_GATE_DELAY)
}
set tap_passes 1
if { [info exists ::env(CTS_MACRO_TAP_PASSES)] } {
  set tap_passes $::env(CTS_MACRO_TAP_PASSES)
}
set candidates_of {}
set taps {}
set index 0
foreach macro_clock $::macro_clocks {
  lassign $macro_clock inst_name pin_name net_name gate_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set lead ""
  foreach {pattern value} $macro_leads {
    if { [string match $pattern $inst_name] } {
      set lead $value
      break
    }
  }
  if { $lead eq "" } {
    utl::error FLW 144 "no clock lead is given for $inst_name"
  }
  set aim [expr { $register_mean - $lead }]

  if { ![dict exists $candidates_of $net_name] } {
    set candidates {}
    foreach net [tree_nets [$block findNet $net_name]] {
      set driver [driver_pin $net]
      if { $driver eq "" } {
        continue
      }
      set points {}
      foreach load [$net getITerms] {
        lappend points [pin_center $load]
      }
      lappend candidates [list $net [get_property $driver arrival_max_rise] $points]
    }
    dict set candidates_of $net_name $candidates
  }
  lassign [pin_center $iterm] x y
  set stage_delay 45.0
  if { $gate_name ne "" } {
    set stage_delay [expr { $stage_delay + $gate_delay }]
  }
  lassign [nearest_tap [dict get $candidates_of $net_name] $x $y $aim $stage_delay] net arrival

  # just outside the halo on the macro edge that carries the pin
  set box [$inst getBBox]
  set gap [expr { 3 * $units }]
  if { $x - [$box xMin] < [$box xMax] - $x } {
    set buffer_x [expr { [$box xMin] - $gap - [$buffer_master getWidth] }]
  } else {
    set buffer_x [expr { [$box xMax] + $gap }]
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set buffer_net [odb::dbNet_create $block clknet_macro_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  if { $gate_name eq "" } {
    $iterm connect $buffer_net
  } else {
    # the gate stands between the tap and the macro, on the same row
    set gate [$block findInst $gate_name]
    [$gate findITerm CLK] connect $buffer_net
    set gate_width [[$gate getMaster] getWidth]
    if { $buffer_x < [$box xMin] } {
      set gate_x [expr { [$box xMin] - $gap - $gate_width }]
      set buffer_x [expr { $gate_x - [$buffer_master getWidth] }]
    } else {
      set gate_x $buffer_x
      set buffer_x [expr { $gate_x + $gate_width }]
    }
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend taps [list $inst_name $pin_name $net_name $buffer $lead $aim $arrival $x $y]
  incr index
}
utl::info FLW 142 "$index macro clock pins on buffers of their own"
detailed_placement

# a tap whose pin lands over 5 ps from its aim moves, with the delay that its buffer,
# gate and wires were seen to add
for { set pass 1 } { $pass <= $tap_passes } { incr pass } {
  estimate_parasitics -placement
  set moved 0
  set moved_taps {}
  foreach tap $taps {
    lassign $tap inst_name pin_name net_name buffer lead aim arrival x y
    set delay [expr { [get_property [get_pins $inst_name/$pin_name] arrival_max_rise] - $arrival }]
    if { abs($arrival + $delay - $aim) <= 5.0 } {
      lappend moved_taps $tap
      continue
    }
    lassign [nearest_tap [dict get $candidates_of $net_name] $x $y $aim $delay] net arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lappend moved_taps [list $inst_name $pin_name $net_name $buffer $lead $aim $arrival $x $y]
    incr moved
  }
  if { $tap_passes > 1 } {
    set taps $moved_taps
  }
  utl::info FLW 146 "$moved macro clock taps moved"
  if { $moved == 0 } {
    break
  }
}

# macro clock arrival against its aim
estimate_parasitics -placement
set misses {}
foreach tap $taps {
  lassign $tap inst_name pin_name net_name buffer lead aim
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  utl::info FLW 145 [format "macro clock %s/%s lead %d ps: arrival %.1f ps, aim %.1f ps" \
                       $inst_name $pin_name $lead $arrival $aim]
  lappend misses [expr { $arrival - $aim }]
}
set misses [lsort -real $misses]
utl::info FLW 147 [format "macro clock arrivals from %.1f to %.1f ps off their aims" \
                     [lindex $misses 0] [lindex $misses end]]

# port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(DESIGN_DIR)/scan_restitch.tcl

report_clock_skew -setup
report_clock_skew -hold

source $::env(DESIGN_DIR)/hold_repair.tcl
repair_setup_then_hold repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
