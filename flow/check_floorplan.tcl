set targets {
  starting_utilization 63.0
  utilization_tolerance 1.5
  aspect_ratio 1.6
  aspect_tolerance 0.01
  top_layer M7
  M6 20.0
  M7 25.0
  least_channel 12.0
}
set removed_layers {M8 M9 V7 V8 V9 Pad}
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass { message } {
  puts "pass $message"
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc rect_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of { object } {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# the flow's settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line - name value] } {
    dict set settings $name $value
  }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if { ![dict exists $settings $name] } {
    fail "flow settings: $name is not set"
    dict set settings $name 0
  }
}

# technology and layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# routing layers
foreach name $removed_layers {
  if { [$tech findLayer $name] ne "NULL" } {
    fail "layers: the technology still has $name"
  }
}
set top_layer [dict get $targets top_layer]
set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}
if { [lindex $routing_layers end] ne $top_layer } {
  fail "layers: the top routing layer is [lindex $routing_layers end], not $top_layer"
}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
if { [lsearch -exact $routing_layers $max_layer] < 0 \
       || [lsearch -exact $routing_layers $max_layer] > [lsearch -exact $routing_layers $top_layer] } {
  fail "layers: MAX_ROUTING_LAYER is $max_layer"
}
if { [lsearch -exact $routing_layers $min_layer] < 0 } {
  fail "layers: MIN_ROUTING_LAYER is $min_layer"
}
foreach grid [$block getTrackGrids] {
  if { [lsearch -exact $removed_layers [[$grid getTechLayer] getName]] >= 0 } {
    fail "layers: tracks on [[$grid getTechLayer] getName]"
  }
}
pass "layers: [join $routing_layers { }], signals $min_layer to $max_layer"

# outline and utilization
lassign [rect_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_width [expr { $core_ux - $core_lx }]
set core_height [expr { $core_uy - $core_ly }]
set core_area [expr { $core_width * $core_height }]
set aspect [expr { $core_height / $core_width }]
if { abs($aspect - [dict get $targets aspect_ratio]) > [dict get $targets aspect_tolerance] } {
  fail [format "outline: core %.2f x %.2f um is %.3f:1 north to south" $core_width $core_height $aspect]
} else {
  pass [format "outline: core %.2f x %.2f um, %.3f:1 north to south" $core_width $core_height $aspect]
}

set macros {}
set macro_area 0.0
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}

# starting utilization counts the synthesized cells and the macros; the netlist
# also gives the macro count
set netlist_area 0.0
set netlist_macros 0
set library {}
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set library [$master getName] [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master isBlock] } {
      dict set blocks [$master getName] 1
    }
  }
}
set netlist [open $::env(SYNTH_NETLIST)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*([A-Za-z]\w*)\s+\S} $line - master] && [dict exists $library $master] } {
    set netlist_area [expr { $netlist_area + [dict get $library $master] }]
    if { [dict exists $blocks $master] } {
      incr netlist_macros
    }
  }
}
close $netlist
dict set targets macro_count $netlist_macros
set starting [expr { 100.0 * $netlist_area / $core_area }]
set target [dict get $targets starting_utilization]
if { abs($starting - $target) > [dict get $targets utilization_tolerance] } {
  fail [format "utilization: %.1f%% at the start (netlist %.0f um2 with macros), target %.1f%%" $starting $netlist_area $target]
} else {
  pass [format "utilization: %.1f%% at the start (netlist %.0f um2 with macros)" $starting $netlist_area]
}
puts [format "      placed: %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $cell_area $macro_area $core_area]

# macros: count, orientation, channels and the side their pins face
if { [llength $macros] != [dict get $targets macro_count] } {
  fail "macros: [llength $macros] placed, [dict get $targets macro_count] expected"
}
set channel [dict get $targets least_channel]
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [box_of $inst] lx ly ux uy
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macros: $name is not fixed"
    incr macro_faults
  }
  if { $orient ni {R0 MY} } {
    fail "macros: $name is $orient, so its M4 pins leave the west or east edge"
    incr macro_faults
    continue
  }
  if { $lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6 } {
    fail "macros: $name lies outside the core"
    incr macro_faults
  }
  foreach { edge gap } [list west [expr { $lx - $core_lx }] east [expr { $core_ux - $ux }] \
                          south [expr { $ly - $core_ly }] north [expr { $core_uy - $uy }]] {
    if { $gap > 0.1 && $gap < $channel } {
      fail [format "macros: %s stands %.2f um from the %s core edge, neither flush nor a channel" $name $gap $edge]
      incr macro_faults
    }
  }

  # the pin side needs a free channel in front of it
  if { $orient eq "R0" } {
    set front [list [expr { $lx - $channel }] $ly $lx $uy]
  } else {
    set front [list $ux $ly [expr { $ux + $channel }] $uy]
  }
  if { [lindex $front 0] < $core_lx - 1e-6 || [lindex $front 2] > $core_ux + 1e-6 } {
    fail "macros: the pins of $name face the die edge"
    incr macro_faults
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    lassign [box_of $other] olx oly oux ouy
    if { $olx < [lindex $front 2] - 1e-6 && $oux > [lindex $front 0] + 1e-6 \
           && $oly < [lindex $front 3] - 1e-6 && $ouy > [lindex $front 1] + 1e-6 } {
      fail "macros: the pins of $name face [$other getName]"
      incr macro_faults
    }
    set x_overlap [expr { min($ux, $oux) - max($lx, $olx) }]
    set y_overlap [expr { min($uy, $ouy) - max($ly, $oly) }]
    if { $x_overlap > 1e-6 && $y_overlap > 1e-6 } {
      fail "macros: $name overlaps [$other getName]"
      incr macro_faults
    } elseif { $y_overlap > 1e-6 && -$x_overlap > 0.1 && -$x_overlap < $channel } {
      fail [format "macros: %.2f um between %s and %s" [expr { -$x_overlap }] $name [$other getName]]
      incr macro_faults
    } elseif { $x_overlap > 1e-6 && -$y_overlap > 0.1 && -$y_overlap < $channel } {
      fail [format "macros: %.2f um between %s and %s" [expr { -$y_overlap }] $name [$other getName]]
      incr macro_faults
    }
  }
}
if { $macro_faults == 0 } {
  pass "macros: [llength $macros] fixed, R0 or MY, pins facing channels of $channel um or more, flush or apart by a channel"
}

# scan: every flop was swapped for its scan twin
set plain {}
foreach inst $cells {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    lappend plain [$inst getName]
  }
}
if { [llength $plain] > 0 } {
  fail "scan: [llength $plain] flops are not scan flops, such as [lindex $plain 0]"
} else {
  pass "scan: no plain flop left"
}

# keep-out: no cell within the row halo of a macro
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set keepouts {}
foreach inst $macros {
  lassign [box_of $inst] lx ly ux uy
  lappend keepouts [list [expr { $lx - $halo_x }] [expr { $ly - $halo_y }] [expr { $ux + $halo_x }] [expr { $uy + $halo_y }]]
}
set intruders 0
set unplaced 0
foreach inst $cells {
  if { [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" } {
    incr unplaced
    continue
  }
  lassign [box_of $inst] lx ly ux uy
  foreach keepout $keepouts {
    lassign $keepout klx kly kux kuy
    if { $lx < $kux - 1e-6 && $ux > $klx + 1e-6 && $ly < $kuy - 1e-6 && $uy > $kly + 1e-6 } {
      incr intruders
      if { $intruders <= 3 } {
        fail "keep-out: [$inst getName] lies within $halo_x um of a macro"
      }
      break
    }
  }
}
if { $unplaced > 0 } {
  fail "placement: $unplaced cells are not placed"
}
if { $intruders > 3 } {
  fail "keep-out: [expr { $intruders - 3 }] more cells within the macro halo"
}
if { $intruders == 0 && $unplaced == 0 } {
  pass "keep-out: [llength $cells] cells placed, none within $halo_x by $halo_y um of a macro"
}

# pins: side and layer by interface, data bits facing their macro row
proc pin_place { bterm } {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [[$shape getTechLayer] getName] \
                [expr { ([um [$shape xMin]] + [um [$shape xMax]]) / 2.0 }] \
                [expr { ([um [$shape yMin]] + [um [$shape yMax]]) / 2.0 }]]
    }
  }
  return {}
}

lassign [rect_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set sides {
  {^(rtr|rel)_} north
  {^axi_} west
  {^link_} east
  {^(cfg_|clk$|rst_n$|scan_)} south
}
set pin_faults 0
set pin_count 0
set row_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr pin_count
  set place [pin_place $bterm]
  if { $place eq {} } {
    fail "pins: $name is not placed"
    incr pin_faults
    continue
  }
  lassign $place layer x y
  set side ""
  foreach { pattern edge } $sides {
    if { [regexp $pattern $name] } {
      set side $edge
      break
    }
  }
  set distance [dict create west [expr { $x - $die_lx }] east [expr { $die_ux - $x }] \
                  south [expr { $y - $die_ly }] north [expr { $die_uy - $y }]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  set layer_ok [expr { $side in {west east} ? $layer eq "M4" : $layer eq "M5" }]
  if { $side eq "" } {
    fail "pins: $name belongs to no interface"
    incr pin_faults
  } elseif { $nearest ne $side || [dict get $distance $side] > 1.0 || !$layer_ok } {
    fail "pins: $name is on the $nearest edge on $layer, not the $side edge"
    incr pin_faults
  }
}

# slice s of the data buses lies within macro row s
set row_macros {}
foreach inst $macros {
  if { [[$inst getMaster] getName] in {fakeram_256x128 fakeram7_256x256} } {
    lassign [box_of $inst] - ly - uy
    dict set row_macros [format %.3f $ly] $uy
  }
}
set rows [lsort -real [dict keys $row_macros]]
if { [llength $rows] != 4 } {
  fail "pins: the data macros form [llength $rows] rows, not 4"
  incr pin_faults
} else {
  foreach bus {axi_rdata axi_wdata link_tx_data link_rx_data} {
    for { set bit 0 } { $bit < 512 } { incr bit } {
      set bterm [$block findBTerm "$bus\[$bit\]"]
      if { $bterm eq "NULL" } {
        fail "pins: no port $bus\[$bit\]"
        incr pin_faults
        break
      }
      set place [pin_place $bterm]
      if { $place eq {} } {
        continue
      }
      set row [lindex $rows [expr { $bit / 128 }]]
      set y [lindex $place 2]
      if { $y < $row || $y > [dict get $row_macros $row] } {
        fail [format "pins: %s\[%d\] at y %.2f is outside macro row %d" $bus $bit $y [expr { $bit / 128 }]]
        incr pin_faults
      }
    }
  }
}
if { $pin_faults == 0 } {
  pass "pins: $pin_count on their sides (M4 west and east, M5 north and south), data slices facing their macro rows"
}

# grid: share of routing tracks that supply metal takes
source [file join [file dirname [info script]] .. scripts track_share.tcl]

# signal layers only: the M1 rails cross that layer's tracks
set grid_rows {}
set signal_layers [lrange $routing_layers [lsearch -exact $routing_layers $min_layer] end]
foreach layer_name $signal_layers {
  set layer [$tech findLayer $layer_name]
  if { [$block findTrackGrid $layer] eq "NULL" } {
    continue
  }
  set share [track_share $block $layer_name]
  set limit [expr { [dict exists $targets $layer_name] ? [dict get $targets $layer_name] : "" }]
  lappend grid_rows [format "%-6s %-11s %6.1f%%  %s" $layer_name [string tolower [$layer getDirection]] $share \
                       [expr { $limit eq "" ? "" : "$limit%" }]]
  if { $limit eq "" } {
    continue
  }
  if { $share > $limit } {
    fail [format "grid: supply metal takes %.1f%% of the %s tracks, limit %.0f%%" $share $layer_name $limit]
  } else {
    pass [format "grid: supply metal takes %.1f%% of the %s tracks (limit %.0f%%)" $share $layer_name $limit]
  }
}
set grid_table [concat [list [format "%-6s %-11s %7s  %s" layer direction share limit]] $grid_rows]
foreach row $grid_table {
  puts "      $row"
}
if { [info exists ::env(GRID_REPORT)] } {
  set report [open $::env(GRID_REPORT) w]
  puts $report "supply metal as a share of each layer's routing tracks in the core"
  puts $report [join $grid_table \n]
  close $report
}

# scan chains: each runs from scan_in[i] to scan_out[i] through SI and QN, with
# buffers and inverters allowed between flops
proc is_repeater { master_name } {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

proc chain_successors { net } {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst $inversions]
      } elseif { [is_repeater $master_name] && [llength $pending] < 64 } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending [list $output [expr { $inversions + [string match INV* $master_name] }]]
        }
      }
    }
  }
  return $found
}

proc clock_port { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        set master_name [[$driver getMaster] getName]
        if { [string match ICG* $master_name] } {
          set next [[$driver findITerm CLK] getNet]
        } elseif { [is_repeater $master_name] } {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set chain_count 16
set chain_faults 0
set stitched 0
set core_lengths {}
set chain_rows {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set clock [expr { $chain == 15 ? "cfg_clk" : "clk" }]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    fail "scan: no scan_in\[$chain\]"
    incr chain_faults
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set last ""
  set wrong_clock 0
  while { 1 } {
    set next [chain_successors $net]
    if { [llength $next] != 1 } {
      fail "scan: chain $chain branches or breaks after [expr { $last eq {} ? {scan_in} : [$last getName] }] ([llength $next] successors)"
      incr chain_faults
      break
    }
    lassign [lindex $next 0] kind target hops
    incr inversions $hops
    if { $kind eq "port" } {
      if { $target ne "scan_out\[$chain\]" } {
        fail "scan: chain $chain ends on $target"
        incr chain_faults
      }
      break
    }
    incr length
    incr inversions
    if { [clock_port $target] ne $clock } {
      incr wrong_clock
    }
    set last $target
    set net [[$target findITerm QN] getNet]
    if { $net eq "NULL" || $length > $scan_flops } {
      fail "scan: chain $chain stops at [$target getName]"
      incr chain_faults
      break
    }
  }
  incr stitched $length
  if { $wrong_clock > 0 } {
    fail "scan: chain $chain holds $wrong_clock flops not clocked from $clock"
    incr chain_faults
  }
  if { $last ne "" && [regexp {sync\.stage\\?\[0\\?\]} [$last getName]] } {
    fail "scan: chain $chain ends on a synchronizer's first stage, [$last getName]"
    incr chain_faults
  }
  if { $chain < 15 } {
    lappend core_lengths $length
  }
  lappend chain_rows [format "      chain %2d  %-7s %5d flops, scan_out is scan_in %s" $chain $clock $length \
                        [expr { $inversions % 2 ? "inverted" : "as shifted in" }]]
}
if { $stitched != $scan_flops } {
  fail "scan: $stitched of $scan_flops scan flops are on a chain"
  incr chain_faults
}
set core_lengths [lsort -integer $core_lengths]
if { [llength $core_lengths] > 0 && [lindex $core_lengths end] - [lindex $core_lengths 0] > 1 } {
  fail "scan: clk chains range from [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
  incr chain_faults
}
if { $chain_faults == 0 } {
  pass "scan: $chain_count chains hold all $scan_flops scan flops, clk chains balanced, no synchronizer first stage at an end"
}
foreach row $chain_rows {
  puts $row
}

# scan_en reaches every enable through buffers and inverter pairs, under a tree of at
# most 12 levels with at most 32 loads a net
set enable_net [[$block findBTerm scan_en] getNet]
set pending [list [list $enable_net 0 0]]
set enables 0
set depth 0
set widest 0
set enable_faults 0
while { [llength $pending] > 0 } {
  lassign [lindex $pending end] net level inverted
  set pending [lrange $pending 0 end-1]
  set depth [expr { max($depth, $level) }]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [is_repeater $master_name] } {
      lappend pending [list [[$inst findITerm Y] getNet] [expr { $level + 1 }] \
                         [expr { $inverted ^ [string match INV* $master_name] }]]
    } elseif { [[$iterm getMTerm] getName] eq "SE" && !$inverted } {
      incr enables
    } else {
      incr enable_faults
      if { $enable_faults <= 3 } {
        fail "scan_en: reaches [$inst getName] ($master_name) [expr { $inverted ? {inverted} : {other than through buffers} }]"
      }
    }
  }
  set widest [expr { max($widest, $loads) }]
}
if { $widest > 32 } {
  fail "scan_en: a net of its tree drives $widest loads"
  incr enable_faults
}
if { $depth > 12 } {
  fail "scan_en: its tree is $depth cells deep"
  incr enable_faults
}
if { $enables < $scan_flops } {
  fail "scan_en: reaches $enables enables for $scan_flops scan flops"
  incr enable_faults
}
if { $enable_faults == 0 } {
  pass "scan_en: $enables enables under a tree $depth cells deep, at most $widest loads a net"
}

if { $failures > 0 } {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
