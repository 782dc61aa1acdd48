source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
eval $::env(TIMER_SETUP)
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set ::setup_margin $::env(ECO_SETUP_MARGIN)
set ::hold_margin $::env(ECO_HOLD_MARGIN)

source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] route_clear.tcl]

# ECO_PARASITICS can name a sign-off run's parasitics folder instead, when it was run
# on this same layout
proc read_parasitics { name } {
  if { [env_var_exists_and_non_empty ECO_PARASITICS] } {
    read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
    read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
    return
  }
  set def $::env(RESULTS_DIR)/$name.def
  write_def $def
  extract_layout $def $::env(RESULTS_DIR)/$name.spef $::env(LOG_DIR)/${name}_extract.log
  file delete $def
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc report_corners { title } {
  puts "eco timing $title"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
  }
}

read_parasitics 7_eco_before

# the saved constraints keep the reference register that the port budgets had
# right after the clock tree. Sourced again, they count from the mean arrival of
# the routed tree, which moves the link inputs about 6 ps towards sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_corners before

# SLVT cells whose paths keep more slack than the LVT master costs go back to LVT,
# on the extracted wires and before the repair rounds. An LVT master has the SLVT
# master's shapes but for the implant layer, so no wire moves. Cells go in batches
# by slack, and a cell whose output slack then falls under the floor is swapped back.
# The clock tree and the clock gates keep their SLVT cells.
proc output_slack { inst } {
  set worst ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if { $slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e9 } {
      continue
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc on_clock_net { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isOutputSignal] && ([$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]) } {
      return 1
    }
  }
  return 0
}

proc vt_recover { floor } {
  set candidates {}
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match *_ASAP7_75t_SL $master] } {
      continue
    }
    incr slvt
    if { [string match ICG* $master] || [on_clock_net $inst] } {
      continue
    }
    set lvt [[ord::get_db] findMaster [string range $master 0 end-2]L]
    set slack [output_slack $inst]
    if { $lvt eq "NULL" || $slack eq "" || $slack < $floor } {
      continue
    }
    lappend candidates [list $inst $master $lvt $slack]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  utl::info FLW 176 "vt recovery: [llength $candidates] of $slvt SLVT cells outside the clock tree have $floor ps of slack or more"

  # A swap also changes the load on the cell's driver, which can slow a path that
  # does not pass through the cell, so a batch that lowers the worst slack is undone.
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set kept 0
  set undone 0
  set batch_size 1000
  for { set first 0 } { $first < [llength $candidates] } { incr first $batch_size } {
    set batch [lrange $candidates $first [expr { $first + $batch_size - 1 }]]
    foreach candidate $batch {
      lassign $candidate inst master lvt
      $inst swapMaster $lvt
    }
    set swapped {}
    foreach candidate $batch {
      lassign $candidate inst master lvt
      set slack [output_slack $inst]
      if { $slack ne "" && $slack < $floor } {
        $inst swapMaster [[ord::get_db] findMaster $master]
      } else {
        lappend swapped $candidate
      }
    }
    if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < $worst - 0.01 } {
      foreach candidate $swapped {
        lassign $candidate inst master lvt
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      incr undone [llength $swapped]
      continue
    }
    incr kept [llength $swapped]
  }
  if { $undone > 0 } {
    utl::info FLW 178 "vt recovery: $undone swaps undone with their batch, which lowered the worst slack"
  }
  utl::info FLW 177 [format "vt recovery: %d cells back to LVT, worst setup %.2f ps" $kept \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

if { [env_var_exists_and_non_empty ECO_VT_RECOVER_FLOOR] } {
  vt_recover $::env(ECO_VT_RECOVER_FLOOR)
  report_corners "after vt recovery"
}

proc net_pins { net } {
  set ids {}
  foreach iterm [$net getITerms] {
    lappend ids [$iterm getId]
  }
  return [lsort -integer $ids]
}

proc clear_wire { net } {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# Every signal input meets a buffer first, so that the port sees one known load. A
# repair before the ECO can rebuild logic onto a port net, as the clock tree stage's
# did with axi_wready in one layout, and such a load is moved behind a buffer of its
# own beside it. The clocks and resets are left alone, since their gates are meant.
proc buffer_bare_inputs {} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
         || $name in {clk cfg_clk rst_n cfg_rst_n} } {
      continue
    }
    set bare {}
    foreach iterm [$net getITerms] {
      if { ![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
        lappend bare $iterm
      }
    }
    if { [llength $bare] == 0 } {
      continue
    }
    set buffer [odb::dbInst_create $::block $master port_buffer_$added]
    set buffered [odb::dbNet_create $::block ${name}_port_buffered]
    lassign [[[lindex $bare 0] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $bare {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    utl::info FLW 180 "input $name met [llength $bare] logic pins; a buffer now stands between"
    incr added
  }
  return $added
}

# Hold buffers are put in before routing, against the clock arrivals of that stage.
# Where the routed tree then reaches a link input's register earlier at FF than at
# SS, a chain of them can keep 10 to 20 ps of hold slack and still leave setup short,
# and the setup repair takes none of them out. ECO_HOLD_TRIM gives a setup target
# and the hold slack to keep (ps). In front of each end under the target, the cells
# of its single-fanout chain of buffers and inverters are made faster one step at a
# time, each change timed at the end and kept only if hold keeps what it must, until
# setup reaches the target. An LVT cell first becomes its SLVT twin, which has the
# same shapes and gives about 2.8 ps of setup at SS for each picosecond of hold at
# FF, against 2.0 for a smaller hold cell. Then hold buffers that are still in the
# chain are removed where hold can spare 13 ps (FF) for each.
set ::hold_trim_sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}

proc buffer_chain { pin } {
  set chain {}
  set current $pin
  while { 1 } {
    set net [get_nets -of_objects $current]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1 } {
      break
    }
    set inst [get_cells -of_objects $drivers]
    if { ![regexp {^(BUF|HB|INV)} [get_property $inst ref_name]] } {
      break
    }
    lappend chain $inst
    set current [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $chain
}

# A twin keeps its wires, so the round neither moves it nor routes its nets again.
set ::twin_swaps {}

# step is twin (LVT to SLVT) or size (one hold size smaller, same flavour)
proc faster_master { master step } {
  if { ![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master match size flavour] } {
    return ""
  }
  if { $step eq "twin" } {
    if { $flavour ne "L" } {
      return ""
    }
    return [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
  set index [lsearch -exact $::hold_trim_sizes $size]
  if { $index < 0 || $index == [llength $::hold_trim_sizes] - 1 } {
    return ""
  }
  return [[ord::get_db] findMaster [lindex $::hold_trim_sizes [expr { $index + 1 }]]_ASAP7_75t_$flavour]
}

proc trim_hold_padding { target keep } {
  set resized 0
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 2000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    set chain [buffer_chain $pin]
    set progress 1
    while { $progress && [get_property $pin slack_max] < $target } {
      set progress 0
      foreach step {twin size} {
        foreach cell $chain {
          set inst [$::block findInst [get_full_name $cell]]
          set master [$inst getMaster]
          set faster [faster_master [$master getName] $step]
          if { $faster eq "" || $faster eq "NULL" } {
            continue
          }
          set setup [get_property $pin slack_max]
          $inst swapMaster $faster
          if { [get_property $pin slack_min] >= $keep && [get_property $pin slack_max] > $setup } {
            if { $step eq "twin" } {
              dict set ::twin_swaps [$inst getName] 1
            }
            incr resized
            set progress 1
            break
          }
          $inst swapMaster $master
        }
        if { $progress } {
          break
        }
      }
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set holders {}
    foreach cell $chain {
      if { [string match hold* [get_full_name $cell]] } {
        lappend holders $cell
      }
    }
    set needed [expr { int(ceil(($target - $setup) / 15.0)) }]
    set spare [expr { int(floor(($hold - $keep) / 13.0)) }]
    set count [expr { min($needed, $spare, [llength $holders]) }]
    if { $count > 0 } {
      lappend chosen {*}[lrange $holders 0 [expr { $count - 1 }]]
    }
  }
  if { [llength $chosen] > 0 } {
    remove_buffers $chosen
  }
  utl::info FLW 181 "hold trim: $resized buffers made faster and [llength $chosen] hold buffers removed in front of ends under $target ps of setup slack"
}

# one round of repair on the extracted wires: edit, legalize only new and resized
# cells, clear the wires of nets whose pins changed or moved, and route them again
proc eco_round { round } {
  set block $::block
  remove_fillers

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # pin swaps would rewire nets without a change of master
  global_route -start_incremental
  buffer_bare_inputs

  # Electrical limits are repaired only where one is missed, so that a clean layout
  # is left as it is. In the speed grade a hold buffer drove 18 write-mask pins of a
  # lane table at 560 ps of slew at SS, against 320 ps.
  set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                           + [sta::max_fanout_violation_count] }]
  if { $electrical > 0 } {
    utl::info FLW 175 "eco round $round: $electrical slew, capacitance or fanout limits missed"
    repair_design
  }
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning \
    {*}$::env(ECO_REPAIR_ARGS)
  report_worst_slack -max
  repair_timing -hold -setup_margin $::setup_margin -hold_margin $::hold_margin {*}$::env(HOLD_REPAIR_ARGS) \
    -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_REPAIR_ARGS)
  report_worst_slack -max
  if { [env_var_exists_and_non_empty ECO_HOLD_TRIM] } {
    trim_hold_padding {*}$::env(ECO_HOLD_TRIM)
    report_worst_slack -max
  }

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      dict set changed $name new
      continue
    }
    lassign [dict get $before $name] master location status
    set now [[$inst getMaster] getName]
    if { $now ne $master && [dict exists $::twin_swaps $name] && [regsub {_SL$} $now _L] eq $master } {
      set now $master
    }
    if { $now ne $master || [$inst getLocation] ne $location } {
      dict set changed $name resized
    } elseif { $status eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  set resized 0
  foreach kind [dict values $changed] {
    if { $kind eq "new" } { incr added } else { incr resized }
  }
  set removed 0
  foreach name [dict keys $before] {
    if { [$block findInst $name] eq "NULL" } {
      incr removed
    }
  }
  utl::info FLW 170 "eco round $round: $added cells added, $resized resized, $removed removed"

  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set touched [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] }]
    if { !$touched } {
      foreach iterm [$net getITerms] {
        if { [dict exists $changed [[$iterm getInst] getName]] } {
          set touched 1
          break
        }
      }
    }
    if { $touched } {
      incr cleared [clear_wire $net]
    }
  }
  utl::info FLW 171 "eco round $round: wires of $cleared nets cleared"

  global_route -end_incremental

  # the router can stop with DRT-1231 on a pin of a net that the edit did not
  # touch, which routes once that net's wire is cleared too
  set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    if { $attempt > 2 || ![string match *DRT-1231* $message] } {
      error $message
    }
    set nets {}
    foreach word [regsub -all {[.,;:'"()]+(\s|$)} $message { }] {
      set net [$block findNet $word]
      if { $net eq "NULL" } {
        set iterm [$block findITerm $word]
        if { $iterm ne "NULL" } {
          set net [$iterm getNet]
        }
      }
      if { $net ne "NULL" } {
        lappend nets $net
      }
    }
    if { [llength $nets] == 0 } {
      error $message
    }
    foreach net $nets {
      clear_wire $net
    }
    utl::warn FLW 172 "eco round $round: DRT-1231, wires of [llength $nets] more nets cleared"
  }
  # the wider clear is for the power-recovered revision's lane-6 table pins, where a
  # clear of 2 um once left the same three violations
  foreach reach {2 5} {
    if { [violations_left $drc_report] == 0 } {
      break
    }
    set cleared [clear_wires_near_violations $drc_report $reach]
    utl::warn FLW 179 "eco round $round: the router left violations, wires of $cleared nets within $reach um cleared"
    detailed_route {*}$route_args
  }
  if { [violations_left $drc_report] > 0 } {
    utl::error FLW 173 "eco round $round: the router left violations, see $drc_report"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# The repairs time new and rerouted nets on estimates. In release 1.1 the hold
# repair sized a hold cell into a link input that it judged at +7.5 ps of setup,
# and the extracted wires gave -4.7 ps (runs/extraction-01.rst), so a round that
# leaves a miss on the extracted wires is followed by another, three at most. A
# miss is a slack under 1 ps, the timers' greatest difference on the same SPEF.
set rounds 3
set hold_floor 1.0
if { [env_var_exists_and_non_empty ECO_HOLD_FLOOR] } {
  set hold_floor $::env(ECO_HOLD_FLOOR)
}
set setup_floor 1.0
if { [env_var_exists_and_non_empty ECO_SETUP_FLOOR] } {
  set setup_floor $::env(ECO_SETUP_FLOOR)
}
for { set round 1 } { 1 } { incr round } {
  eco_round $round
  read_parasitics 7_eco_round$round
  report_corners "after round $round"
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 174 "eco round $round: worst setup [format %.2f $setup] ps, hold [format %.2f $hold] ps on extracted wires"
  if { ($setup >= $setup_floor && $hold >= $hold_floor) || $round == $rounds } {
    break
  }
}
file copy -force $::env(RESULTS_DIR)/7_eco_round$round.spef $::env(RESULTS_DIR)/7_eco_after.spef

# The route check judges the slack on these wires, extracted as sign-off extracts
# them. The final report's own extraction read the two-lane derivative's link inputs
# 10.9 ps worse than sign-off (runs/2lane-01.rst).
set report [open $::env(REPORTS_DIR)/7_eco_slack.rpt w]
puts $report "worst slack max [format %.2f $setup]"
puts $report "worst slack min [format %.2f $hold]"
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
