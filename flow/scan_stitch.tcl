set block [ord::get_db_block]
set core_chains 15
set cfg_chain 15
set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]
set bottom [[$block getCoreArea] yMin]

# orders flops {name x y inst} up the west half of their span and back down the
# east half, in bands two rows tall, so both chain ends lie at the south edge
proc serpentine { flops band } {
  set flops [lsort -integer -index 1 $flops]
  set half [expr { [llength $flops] / 2 }]
  set order {}
  foreach side [list [lrange $flops 0 [expr { $half - 1 }]] [lrange $flops $half end]] \
          direction {-increasing -decreasing} {
    set bands {}
    foreach flop $side {
      dict lappend bands [expr { [lindex $flop 2] / $band }] $flop
    }
    set eastward 1
    foreach key [lsort -integer $direction [dict keys $bands]] {
      set sense [expr { $eastward ? "-increasing" : "-decreasing" }]
      lappend order {*}[lsort -integer $sense -index 1 [dict get $bands $key]]
      set eastward [expr { !$eastward }]
    }
  }
  return $order
}

# splits {x y item} along the longer side until no group holds more than limit
proc bisect { points limit } {
  set pending [list $points]
  set groups {}
  while { [llength $pending] > 0 } {
    set points [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { [llength $points] <= $limit } {
      lappend groups $points
      continue
    }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
    set points [lsort -integer -index $axis $points]
    set half [expr { [llength $points] / 2 }]
    lappend pending [lrange $points 0 [expr { $half - 1 }]] [lrange $points $half end]
  }
  return $groups
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc add_buffer { block master name x y } {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# clock port of every scan flop, through the clock gates
set clock_of {}
set chains_of {}
set first_stages {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while { ![dict exists $clock_of [$net getName]] } {
    lappend path [$net getName]
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      dict set clock_of [$net getName] [[lindex $bterms 0] getName]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if { [string match ICG* $driver_master] } {
          set next [[$driver findITerm CLK] getNet]
        } elseif { [regexp {^(BUF|INV|HB)} $driver_master] } {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    if { $next eq "NULL" } {
      utl::error FLW 130 "no clock port found behind [$inst getName]"
    }
    set net $next
  }
  set clock [dict get $clock_of [$net getName]]
  foreach name $path {
    dict set clock_of $name $clock
  }
  lassign [center $inst] x y
  dict lappend chains_of $clock [list [$inst getName] $x $y $inst]
  if { [regexp {sync\.stage\\?\[0\\?\]} [$inst getName]] } {
    lappend first_stages [$inst getName]
  }
}
foreach clock [dict keys $chains_of] {
  if { $clock ni {clk cfg_clk} } {
    utl::error FLW 131 "[llength [dict get $chains_of $clock]] scan flops are clocked from $clock"
  }
}

# the register port has two synchronizers into cfg_clk and the core one into clk,
# besides a reset synchronizer in each domain
if { [llength $first_stages] != 5 } {
  utl::error FLW 132 "expected 5 synchronizer first stages, found [llength $first_stages]: $first_stages"
}

# chains 0 to 14: equal shares of the clk flops in strips from west to east
set core_flops [lsort -integer -index 1 [dict get $chains_of clk]]
set count [llength $core_flops]
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set from [expr { $chain * $count / $core_chains }]
  set to [expr { ($chain + 1) * $count / $core_chains - 1 }]
  lappend chains [serpentine [lrange $core_flops $from $to] [expr { 2 * $row }]]
}
lappend chains [serpentine [dict get $chains_of cfg_clk] [expr { 2 * $row }]]

# a synchronizer's first stage never drives a scan output; swap it with the nearest
# earlier flop that is not one
foreach order $chains chain [lsearch -all $chains *] {
  set last [expr { [llength $order] - 1 }]
  if { [lindex $order $last 0] ni $first_stages } {
    continue
  }
  for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
    if { [lindex $order $index 0] ni $first_stages } {
      break
    }
  }
  set tail [lindex $order $last]
  lset order $last [lindex $order $index]
  lset order $index $tail
  lset chains $chain $order
}

# stitch each chain from its input buffer to its output buffer
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set listing [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
puts $report [format "%-6s %-8s %7s %10s  %s" chain clock flops wire_um "last flop"]
puts $listing "# every flop holds the complement of its scan input (QN only), so scan_out of a chain of N flops is scan_in inverted N times"
foreach order $chains chain [lsearch -all $chains *] {
  set clock [expr { $chain == $cfg_chain ? "cfg_clk" : "clk" }]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set input [add_buffer $block BUFx4f_ASAP7_75t_L "scan_in_buffer_$chain" \
               [expr { [$port_box xMin] / $site * $site }] $bottom]
  [$input findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input findITerm Y] connect $previous

  set wire 0
  set last_x [expr { [$port_box xMin] }]
  set last_y [expr { [$port_box yMin] }]
  puts $listing "chain $chain $clock [llength $order]"
  foreach flop $order index [lsearch -all $order *] {
    lassign $flop name x y inst
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$index"]
      $output connect $previous
    }
    incr wire [expr { abs($x - $last_x) + abs($y - $last_y) }]
    set last_x $x
    set last_y $y
    puts $listing "  $name"
  }

  # the RTL ties the scan output low: the tie cell and any buffers after it go
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set net $port_net
  while { $net ne "NULL" } {
    set loads [$net getITerms]
    if { [llength $loads] == 0 } {
      break
    }
    set driver [[lindex $loads 0] getInst]
    set driver_master [[$driver getMaster] getName]
    if { [llength $loads] > 1 || ![regexp {^(TIE|BUF)} $driver_master] } {
      utl::error FLW 133 "scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not by a tie cell alone"
    }
    set next "NULL"
    if { [string match BUF* $driver_master] } {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    if { $net ne $port_net } {
      odb::dbNet_destroy $net
    }
    set net $next
  }
  set port_box [$port getBBox]
  set output [add_buffer $block BUFx4f_ASAP7_75t_L "scan_out_buffer_$chain" \
                [expr { [$port_box xMin] / $site * $site }] $bottom]
  [$output findITerm A] connect $previous
  [$output findITerm Y] connect $port_net

  incr wire [expr { abs([$port_box xMin] - $last_x) + abs([$port_box yMin] - $last_y) }]
  puts $report [format "%-6d %-8s %7d %10.0f  %s" $chain $clock [llength $order] [ord::dbu_to_microns $wire] [lindex $order end 0]]
  utl::info FLW 134 [format "scan chain %d on %s: %d flops, %.0f um" $chain $clock [llength $order] [ord::dbu_to_microns $wire]]
}
close $listing

# scan_en tree: leaves of at most 24 enables, branches of at most 16
set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
set port_loads [$port_net getITerms]
if { [llength $port_loads] == 1 } {
  set port_buffer [[lindex $port_loads 0] getInst]
  if { [string match BUF* [[$port_buffer getMaster] getName]] } {
    set root [[$port_buffer findITerm Y] getNet]
  }
}

# the timing-driven placement has already buffered the enable: its buffers go, and
# their loads return to the root
set sinks {}
set removed {}
set nets [list [list $root 0]]
while { [llength $nets] > 0 } {
  lassign [lindex $nets end] net inverted
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] } {
      lappend removed $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [regexp {^(INV|CKINV)} $master] }]]
    } elseif { $inverted } {
      utl::error FLW 137 "[$inst getName] takes scan_en inverted"
    } else {
      lappend sinks [list {*}[center $inst] $iterm]
    }
  }
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  if { [$iterm getNet] ne $root } {
    $iterm disconnect
    $iterm connect $root
  }
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set enables [llength $sinks]
set level 0
foreach {limit master} {24 BUFx4f_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L} {
  if { [llength $sinks] <= 16 } {
    break
  }
  set next {}
  set index 0
  foreach group [bisect $sinks $limit] {
    set mean_x 0
    set mean_y 0
    foreach sink $group {
      incr mean_x [lindex $sink 0]
      incr mean_y [lindex $sink 1]
    }
    set mean_x [expr { $mean_x / [llength $group] }]
    set mean_y [expr { $mean_y / [llength $group] }]

    # the buffer goes where the sink nearest the mean sits, which is free of macros
    set nearest [lindex [lsort -integer -index 2 [lmap sink $group {
      list {*}[lrange $sink 0 1] [expr { abs([lindex $sink 0] - $mean_x) + abs([lindex $sink 1] - $mean_y) }]
    }]] 0]
    set name "scan_en_tree_${level}_$index"
    set buffer [add_buffer $block $master $name \
                  [expr { [lindex $nearest 0] / $site * $site }] [expr { [lindex $nearest 1] / $row * $row }]]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    $input connect $root
    lappend next [list [lindex $nearest 0] [lindex $nearest 1] $input]
    incr index
  }
  utl::info FLW 135 "scan_en tree level $level: [llength $next] $master"
  puts $report "scan_en level $level: [llength $next] $master"
  set sinks $next
  incr level
}
puts $report "scan_en: $enables enables, [llength $sinks] branches on the root"
close $report
utl::info FLW 136 "scan_en: [llength $removed] placement buffers removed, $enables enables under $level levels, [llength $sinks] branches on the root"
