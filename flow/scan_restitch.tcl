set block [ord::get_db_block]
set core_chains 15
set cfg_chain 15

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

proc port_point { block name } {
  set box [[$block findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# scan flops {inst x y} under a clock net; each flop's leaf is kept as the list of
# nets from the clock port down to the net on its clock pin
proc tree_flops { net trunk leaf_name } {
  upvar $leaf_name leaf_of
  lappend trunk [$net getName]
  set flops {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if { [string match SDFH* $master] && $pin eq "CLK" } {
      lappend flops [list $inst {*}[center $inst]]
      dict set leaf_of [$inst getName] $trunk
    } elseif { ([regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK") } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend flops {*}[tree_flops [$output getNet] $trunk leaf_of]
        }
      }
    }
  }
  return $flops
}

# flops {inst x y} in a short path by location from the pen: nearest neighbours first,
# then segments turned round while that shortens the path
proc short_path { flops pen_name } {
  upvar $pen_name pen
  set path [list [list {} {*}$pen]]
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance -1
    foreach flop $flops index [lsearch -all $flops *] {
      set gap [distance [lrange [lindex $path end] 1 2] [lrange $flop 1 2]]
      if { $best_distance < 0 || $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
    }
    lappend path [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }

  set last [expr { [llength $path] - 1 }]
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set gained 0
    for { set i 0 } { $i < $last - 1 } { incr i } {
      set a [lrange [lindex $path $i] 1 2]
      set b [lrange [lindex $path [expr { $i + 1 }]] 1 2]
      for { set j [expr { $i + 2 }] } { $j <= $last } { incr j } {
        set c [lrange [lindex $path $j] 1 2]
        set change [expr { [distance $a $c] - [distance $a $b] }]
        if { $j < $last } {
          set d [lrange [lindex $path [expr { $j + 1 }]] 1 2]
          set change [expr { $change + [distance $b $d] - [distance $c $d] }]
        }
        if { $change < 0 } {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr { $i + 1 }] $j]] [lrange $path [expr { $j + 1 }] end]]
          set b $c
          set gained 1
        }
      }
    }
    if { !$gained } {
      break
    }
  }
  set pen [lrange [lindex $path end] 1 2]
  return [lrange $path 1 end]
}

# groups {flops x y trunk} by their branches of the tree, the branches at each level in
# the order of their mean height
proc tree_sort { groups depth sense } {
  if { [llength $groups] == 1 } {
    return $groups
  }
  set branches {}
  foreach group $groups {
    dict lappend branches [lindex $group 3 $depth] $group
  }
  set ranked {}
  dict for {name members} $branches {
    set weight 0
    set sum_y 0
    foreach group $members {
      set size [llength [lindex $group 0]]
      incr weight $size
      incr sum_y [expr { $size * [lindex $group 2] }]
    }
    lappend ranked [list [expr { $sum_y / $weight }] $members]
  }
  set order {}
  foreach branch [lsort -integer $sense -index 0 $ranked] {
    lappend order {*}[tree_sort [lindex $branch 1] [expr { $depth + 1 }] $sense]
  }
  return $order
}

# the flops of all leaves under one parent buffer form one group, in a short path by
# location. Sibling leaves share all but the last buffer of their clock path, so the
# derates cost little between them, and the scan wire is about 6% shorter than with
# a path a leaf at a time. A chain runs north through the groups of the west half of
# its flops and back south through those of the east half, so both ends lie at the
# south edge.
proc chain_order { flops leaf_of pen exit } {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lrange [dict get $leaf_of [[lindex $flop 0] getName]] 0 end-1] $flop
  }
  set groups [lsort -integer -index 1 [lmap {trunk members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    list $members [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }] $trunk
  }]]
  set half [expr { [llength $flops] / 2 }]
  set west {}
  set east {}
  set taken 0
  foreach group $groups {
    if { $taken < $half } {
      lappend west $group
    } else {
      lappend east $group
    }
    incr taken [llength [lindex $group 0]]
  }
  set sorted [concat [tree_sort $west 0 -increasing] [tree_sort $east 0 -decreasing]]
  set order {}
  foreach group [lrange $sorted 0 end-1] {
    lappend order {*}[lmap flop [short_path [lindex $group 0] pen] { lindex $flop 0 }]
  }

  # the last group is walked back from the output port, so the chain ends near it
  lappend order {*}[lreverse [lmap flop [short_path [lindex $sorted end 0] exit] { lindex $flop 0 }]]
  return $order
}

proc chain_wire { block chain flops } {
  set wire 0
  set last [port_point $block "scan_in\[$chain\]"]
  foreach inst $flops {
    set point [center $inst]
    incr wire [distance $last $point]
    set last $point
  }
  incr wire [distance $last [port_point $block "scan_out\[$chain\]"]]
  return $wire
}

proc chain_ends { block chain flops } {
  return [expr { [distance [port_point $block "scan_in\[$chain\]"] [center [lindex $flops 0]]]
                 + [distance [center [lindex $flops end]] [port_point $block "scan_out\[$chain\]"]] }]
}

proc leaf_changes { flops leaf_of } {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [dict get $leaf_of [$inst getName]]
    if { $previous ne "" && $leaf ne $previous } {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# worst hold slack at the scan inputs, and the counts under the margin and under zero
proc si_hold { flops } {
  set worst ""
  set under_margin 0
  set under_zero 0
  foreach inst $flops {
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm SI]] slack_min]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < $::env(HOLD_SLACK_MARGIN) } {
      incr under_margin
    }
    if { $slack < 0 } {
      incr under_zero
    }
  }
  return [list $worst $under_margin $under_zero]
}

# scan flops of each clock tree
set flop_count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr flop_count
  }
}
set leaf_of {}
set flops_of {}
foreach clock {clk cfg_clk} {
  dict set flops_of $clock [tree_flops [[$block findBTerm $clock] getNet] {} leaf_of]
}
set reached [expr { [llength [dict get $flops_of clk]] + [llength [dict get $flops_of cfg_clk]] }]
if { $reached != $flop_count || [dict size $leaf_of] != $flop_count } {
  utl::error FLW 150 "the clock trees reach $reached of $flop_count scan flops"
}

# chains as stitched after placement
set listing [open $::env(RESULTS_DIR)/3_scan_chains.txt]
set old_chains {}
while { [gets $listing line] >= 0 } {
  if { [regexp {^chain (\d+) } $line -> chain] } {
    dict set old_chains $chain {}
  } elseif { [regexp {^  (\S+)$} $line -> name] } {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 151 "$name of 3_scan_chains.txt is not in the design"
    }
    dict lappend old_chains $chain $inst
  }
}
close $listing
if { [dict size $old_chains] != $core_chains + 1 } {
  utl::error FLW 152 "3_scan_chains.txt lists [dict size $old_chains] chains"
}

# clk leaves from west to east
set leaves {}
foreach flop [dict get $flops_of clk] {
  dict lappend leaves [dict get $leaf_of [[lindex $flop 0] getName]] $flop
}
set leaves [lsort -integer -index 1 [lmap {trunk flops} $leaves {
  set sum 0
  foreach flop $flops {
    incr sum [lindex $flop 1]
  }
  list [lsort -integer -index 1 $flops] [expr { $sum / [llength $flops] }]
}]]

# strips of whole leaves from west to east, with the lengths of the placement
# stitching; only the leaf on a cut is split, by location
set count [llength [dict get $flops_of clk]]
set strips {}
set strip {}
set quota [expr { $count / $core_chains }]
foreach leaf $leaves {
  set flops [lindex $leaf 0]
  while { [llength $strip] + [llength $flops] >= $quota && [llength $strips] < $core_chains - 1 } {
    set take [expr { $quota - [llength $strip] }]
    lappend strips [concat $strip [lrange $flops 0 [expr { $take - 1 }]]]
    set flops [lrange $flops $take end]
    set strip {}
    set chain [llength $strips]
    set quota [expr { ($chain + 1) * $count / $core_chains - $chain * $count / $core_chains }]
  }
  lappend strip {*}$flops
}
lappend strips $strip
lappend strips [dict get $flops_of cfg_clk]

set chains {}
foreach strip $strips chain [lsearch -all $strips *] {
  lappend chains [chain_order $strip $leaf_of [port_point $block "scan_in\[$chain\]"] \
                    [port_point $block "scan_out\[$chain\]"]]
}

# a synchronizer's first stage never drives a scan output; it trades places with the
# nearest earlier flop that is not one
set first_stage {sync\.stage\\?\[0\\?\]}
foreach order $chains chain [lsearch -all $chains *] {
  set last [expr { [llength $order] - 1 }]
  if { ![regexp $first_stage [[lindex $order $last] getName]] } {
    continue
  }
  for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![regexp $first_stage [[lindex $order $index] getName]] } {
      break
    }
  }
  set tail [lindex $order $last]
  lset order $last [lindex $order $index]
  lset order $index $tail
  lset chains $chain $order
}

set all_flops [concat {*}$chains]

# the spare flops, placed before the tree, join the chains here; every other flop
# was on a chain of the placement stitching
set placed_flops {}
dict for {chain flops} $old_chains {
  foreach inst $flops {
    dict set placed_flops [$inst getName] 1
  }
}
set spare_flops {}
foreach inst $all_flops {
  if { [dict exists $placed_flops [$inst getName]] } {
    continue
  }
  if { ![string match spare_*_flop [$inst getName]] } {
    utl::error FLW 156 "[$inst getName] is on no chain of 3_scan_chains.txt and is no spare flop"
  }
  lappend spare_flops $inst
}
if { [llength $all_flops] != [dict size $placed_flops] + [llength $spare_flops] } {
  utl::error FLW 157 "[llength $all_flops] flops on the chains, [dict size $placed_flops] of them stitched after placement and [llength $spare_flops] spares"
}
set hold_before [si_hold $all_flops]

# unstitch; buffers that placement put on the scan nets go once they drive nothing
set stale {}
foreach inst $all_flops {
  set iterm [$inst findITerm SI]
  if { [$iterm getNet] ne "NULL" } {
    lappend stale [$iterm getNet]
    $iterm disconnect
  }
}
for { set chain 0 } { $chain <= $cfg_chain } { incr chain } {
  foreach name [list scan_in_buffer_$chain scan_out_buffer_$chain] {
    if { [$block findInst $name] eq "NULL" } {
      utl::error FLW 153 "no $name"
    }
  }
  set iterm [[$block findInst scan_out_buffer_$chain] findITerm A]
  lappend stale [$iterm getNet]
  $iterm disconnect
}
set removed 0
while { [llength $stale] > 0 } {
  set net [lindex $stale end]
  set stale [lrange $stale 0 end-1]
  set driver "NULL"
  set loaded [expr { [llength [$net getBTerms]] > 0 }]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      set loaded 1
    }
  }
  if { $loaded || $driver eq "NULL" || [string match scan_in_buffer_* [$driver getName]]
       || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
    continue
  }
  lappend stale [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

# stitch between the same port buffers
foreach order $chains chain [lsearch -all $chains *] {
  set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  foreach inst $order index [lsearch -all $order *] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$index"]
      $output connect $previous
    }
  }
  [[$block findInst scan_out_buffer_$chain] findITerm A] connect $previous
}
estimate_parasitics -placement
set hold_after [si_hold $all_flops]

# listing and report
set listing [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
puts $listing "# every flop holds the complement of its scan input (QN only), so scan_out of a chain of N flops is scan_in inverted N times"
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
puts $report "scan chains in clock tree order, against the placement order (was)"
puts $report ""
puts $report [format "%-6s %-8s %7s %9s %9s %8s %8s %8s %8s" chain clock flops wire_um was_um ends_um was changes was]
set totals {0 0 0 0 0 0}
foreach order $chains chain [lsearch -all $chains *] {
  set clock [expr { $chain == $cfg_chain ? "cfg_clk" : "clk" }]
  puts $listing "chain $chain $clock [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  set old [dict get $old_chains $chain]
  set figures [list [chain_wire $block $chain $order] [chain_wire $block $chain $old] \
                 [chain_ends $block $chain $order] [chain_ends $block $chain $old] \
                 [leaf_changes $order $leaf_of] [leaf_changes $old $leaf_of]]
  puts $report [format "%-6d %-8s %7d %9.0f %9.0f %8.0f %8.0f %8d %8d" $chain $clock [llength $order] \
                  {*}[lmap value [lrange $figures 0 3] { ord::dbu_to_microns $value }] {*}[lrange $figures 4 5]]
  set totals [lmap total $totals value $figures { expr { $total + $value } }]
}
close $listing
puts $report [format "%-6s %-8s %7d %9.0f %9.0f %8.0f %8.0f %8d %8d" total "" [llength $all_flops] \
                {*}[lmap value [lrange $totals 0 3] { ord::dbu_to_microns $value }] {*}[lrange $totals 4 5]]
puts $report ""
puts $report "wire: manhattan length from scan_in to scan_out through every flop"
puts $report "ends: from scan_in to the first flop and from the last flop to scan_out"
puts $report "changes: links between flops on different clock leaves"
puts $report ""
puts $report [format "%-24s %8s %8s %8s" "scan input hold (ps)" worst "< $::env(HOLD_SLACK_MARGIN)" "< 0"]
puts $report [format "%-24s %8.1f %8d %8d" "  placement order" {*}$hold_before]
puts $report [format "%-24s %8.1f %8d %8d" "  clock tree order" {*}$hold_after]
puts $report ""
puts $report "$removed buffers of the placement stitching removed"
puts $report "[llength $spare_flops] spare flops joined the chains"
close $report

# stitched spare flops are kept from every later repair
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

lassign $totals wire was
utl::info FLW 154 [format "scan chains restitched in clock tree order: %.0f um of scan wire (was %.0f), %d leaf changes (was %d)" \
                     [ord::dbu_to_microns $wire] [ord::dbu_to_microns $was] [lindex $totals 4] [lindex $totals 5]]
utl::info FLW 155 [format "scan input hold before repair: worst %.1f ps, %d under %s ps (was %.1f ps, %d)" \
                     [lindex $hold_after 0] [lindex $hold_after 1] $::env(HOLD_SLACK_MARGIN) {*}[lrange $hold_before 0 1]]
