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

# each macro clock pin joins the register leaf of its own clock nearest to it
set leaves_of {}
foreach macro_clock $::macro_clocks {
  lassign $macro_clock inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if { ![dict exists $leaves_of $net_name] } {
    set leaves {}
    foreach leaf [tree_leaves [$block findNet $net_name]] {
      set driver "NULL"
      foreach candidate [$leaf getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver ne "NULL" } {
        lappend leaves [list $leaf {*}[pin_center $driver]]
      }
    }
    if { [llength $leaves] == 0 } {
      utl::error FLW 141 "no register leaf under $net_name for $inst_name/$pin_name"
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
  $iterm connect $best
}
utl::info FLW 142 "[llength $::macro_clocks] macro clock pins hung on register leaves"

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
