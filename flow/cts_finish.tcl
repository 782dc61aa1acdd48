set block [ord::get_db_block]

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# register nets of a clock's tree below a net, those behind an even count of inverters
proc tree_leaves { net } {
  set leaves {}
  set pending [list [list $net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV)} $master] } {
        lappend pending [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [string match INV* $master] }]]
      } elseif { [string match SDFH* $master] } {
        incr registers
      }
    }
    if { $registers > 0 && !$inverted } {
      lappend leaves $net
    }
  }
  return $leaves
}

# every macro clock pin gets a buffer of its own beside it, fed from the net that
# drives the register leaf nearest to it. The pin loads 25 fF, as much as fifty flops, so a leaf
# sized for its registers that drives one or two of them as well misses the slew limit
# and clocks its registers up to 80 ps late.
set units [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set leaves_of {}
set index 0
foreach macro_clock $::macro_clocks {
  lassign $macro_clock inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if { ![dict exists $leaves_of $net_name] } {
    set leaves {}
    foreach leaf [tree_leaves [$block findNet $net_name]] {
      foreach candidate [$leaf getITerms] {
        if { [$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]] } {
          lappend leaves [list [[[$candidate getInst] findITerm A] getNet] {*}[pin_center $candidate]]
        }
      }
    }
    if { [llength $leaves] == 0 } {
      utl::error FLW 141 "no buffered register leaf under $net_name for $inst_name/$pin_name"
    }
    dict set leaves_of $net_name $leaves
  }

  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $net_name] {
    set distance [expr { abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }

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
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 142 "$index macro clock pins on buffers beside the register leaves"

detailed_placement

# port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
