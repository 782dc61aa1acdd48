proc track_position { layer_name axis value } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { $axis eq "x" } {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set target [ord::microns_to_dbu $value]
  set pitch [expr { [lindex $positions 1] - [lindex $positions 0] }]
  set index [expr { round(double($target - [lindex $positions 0]) / $pitch) }]
  set index [expr { max(0, min([llength $positions] - 1, $index)) }]
  return [ord::dbu_to_microns [lindex $positions $index]]
}

# spreads pins in the given order over one stretch of an edge, west and east
# from south to north, north and south from west to east
proc place_edge { pins edge from to } {
  set count [llength $pins]
  if { $count == 0 } {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr { ($to - $from) / $count }]
  set layer [expr { $edge eq "west" || $edge eq "east" ? "M4" : "M5" }]
  foreach pin $pins index [lsearch -all $pins *] {
    set along [expr { $from + ($index + 0.5) * $step }]
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] [track_position M4 y $along]] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] [track_position M4 y $along]] }
      south { set location [list [track_position M5 x $along] [ord::dbu_to_microns [$die yMin]]] }
      north { set location [list [track_position M5 x $along] [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
  }
}

proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [[$bterm getNet] getSigType] ne "POWER" \
           && [[$bterm getNet] getSigType] ne "GROUND" } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc inst_box { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# each pin is moved onto the die edge and its nearest free track, with a message
suppress_message PPL 70

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set placed {}

# handshake outputs that the core reset forces low sit at the south end of their
# edge, near the reset pin, because that path has only the port budget left
set west_handshake {axi_arvalid axi_rready axi_awvalid axi_wvalid axi_bready}
set east_handshake {link_tx_valid link_rx_credit}
set handshake_span 2.0

# one macro of each row of a unit, from the south
proc unit_rows { master hierarchy } {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match "*${hierarchy}*" [$inst getName]] } {
      dict set rows [[$inst getBBox] yMin] $inst
    }
  }
  if { [dict size $rows] != 4 } {
    utl::error FLW 106 "$hierarchy has [dict size $rows] macro rows, not 4"
  }
  set ordered {}
  foreach y [lsort -integer [dict keys $rows]] {
    lappend ordered [dict get $rows $y]
  }
  return $ordered
}

# data bits of slice s face macro row s: axi on the return buffer, link on the staging
if { $half_count > 0 } {
  set return_rows [unit_rows fakeram7_256x256 u_return_buffer]
  set staging_rows [unit_rows fakeram7_256x256 u_row_staging]
} else {
  set return_rows [macro_group fakeram_256x128 u_return_buffer 8]
  set staging_rows [macro_group fakeram_256x128 u_row_staging 16]
}
set slices_top 0
for { set slice 0 } { $slice < 4 } { incr slice } {
  set west {}
  set east {}
  for { set bit 0 } { $bit < 128 } { incr bit } {
    set index [expr { 128 * $slice + $bit }]
    lappend west "axi_rdata\[$index\]" "axi_wdata\[$index\]"
    if { $bit % 8 == 7 } {
      lappend west "axi_wstrb\[[expr { $index / 8 }]\]"
    }
    lappend east "link_rx_data\[$index\]" "link_tx_data\[$index\]"
  }
  lassign [inst_box [lindex $return_rows $slice]] - bottom - top
  if { $slice == 0 } {
    place_edge $west_handshake west $bottom [expr { $bottom + $handshake_span }]
    set bottom [expr { $bottom + $handshake_span }]
  }
  place_edge $west west $bottom $top
  lassign [inst_box [lindex $staging_rows $slice]] - bottom - top
  if { $slice == 0 } {
    place_edge $east_handshake east $bottom [expr { $bottom + $handshake_span }]
    set bottom [expr { $bottom + $handshake_span }]
  }
  place_edge $east east $bottom $top
  set placed [concat $placed $west $east]
  set slices_top [expr { max($slices_top, $top) }]
}
set placed [concat $placed $west_handshake $east_handshake]

# interface control above the macro rows
set west {}
foreach name [port_bits axi_*] {
  if { ![regexp {^axi_(rdata|wdata|wstrb)\[} $name] && [lsearch -exact $west_handshake $name] < 0 } {
    lappend west $name
  }
}
set east {}
foreach name [port_bits link_*] {
  if { ![regexp {^link_(rx|tx)_data\[} $name] && [lsearch -exact $east_handshake $name] < 0 } {
    lappend east $name
  }
}
place_edge $west west [expr { $slices_top + 1.0 }] [expr { $core_uy - 1.0 }]
place_edge $east east [expr { $slices_top + 1.0 }] [expr { $core_uy - 1.0 }]
set placed [concat $placed $west $east]

# north: release above the return channel, router above the lanes. The wide-memory
# derivative keeps the released block's pins, so its spans end where the macro
# columns of the slice layout end (macros.tcl).
if { $half_count > 0 } {
  lassign $slice_layout_edges return_east staging_east index_west
} else {
  set return_east [lindex [inst_box [lindex $return_rows 4]] 2]
  set staging_east [lindex [inst_box [lindex $staging_rows 0]] 2]
  set index_west [lindex [inst_box [lindex [macro_group fakeram_256x64 u_index_buffer 8] 0]] 0]
}
set spine [macro_group fakeram7_256x32 u_scoreboard 4]
set spine_west [lindex [inst_box [lindex $spine 0]] 0]
set lanes [macro_group fakeregfile_128x64 u_lane {2 8}]
set lanes_east [lindex [inst_box [lindex $lanes 0]] 2]
set release [port_bits rel_*]
set router [port_bits rtr_*]
place_edge $release north $return_east $spine_west
place_edge $router north $lanes_east $staging_east
set placed [concat $placed $release $router]

# south: register port, clocks, resets and scan below the middle region, with the
# clock and core reset at the east end, nearest the middle of the die
set south [concat [port_bits scan_in*] scan_en cfg_clk cfg_rst_n \
             [lsearch -all -inline -not -regexp [port_bits cfg_*] {^cfg_(clk|rst_n)$}] [port_bits scan_out*] clk rst_n]
place_edge $south south $return_east $index_west
set placed [concat $placed $south]

# every port needs a rule above
set missing {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if { $type ne "POWER" && $type ne "GROUND" && [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 110 "ports without a place: [lrange $missing 0 9]"
}
unsuppress_message PPL 70
utl::info FLW 111 "[llength $placed] pins placed"

# the flop at each pin stays in a strip along its edge, since a port budget leaves no
# room for a long wire. The placer keeps other cells out of the strips, so they are
# only as deep as the flops need.
proc is_flop { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc pin_flops { bterm } {
  set net [$bterm getNet]
  set flops {}
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      if { [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D" } {
        lappend flops [$iterm getInst]
      }
    }
    return $flops
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [is_flop $driver] } {
      return [list $driver]
    }
    foreach input [$driver getITerms] {
      set input_net [$input getNet]
      if { ![$input isInputSignal] || $input_net eq "NULL" || [llength [$input_net getITerms]] != 2 } {
        continue
      }
      foreach other [$input_net getITerms] {
        if { [$other isOutputSignal] && [is_flop [$other getInst]] } {
          lappend flops [$other getInst]
        }
      }
    }
  }
  return $flops
}

set strip 4.0
set strips [dict create \
  west [list $core_lx $core_ly [expr { $core_lx + $strip }] $core_uy] \
  east [list [expr { $core_ux - $strip }] $core_ly $core_ux $core_uy] \
  north [list [expr { $core_lx + $strip }] [expr { $core_uy - $strip }] [expr { $core_ux - $strip }] $core_uy] \
  south [list [expr { $core_lx + $strip }] $core_ly [expr { $core_ux - $strip }] [expr { $core_ly + $strip }]]]
set die [$block getDieArea]
set held 0
dict for {edge box} $strips {
  set region [odb::dbRegion_create $block "${edge}_ports"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region "${edge}_port_flops"]
  dict set groups $edge $group
}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distance [dict create west [expr { $x - [$die xMin] }] east [expr { [$die xMax] - $x }] \
                  south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
  foreach flop [pin_flops $bterm] {
    if { [$flop getGroup] eq "NULL" } {
      [dict get $groups $edge] addInst $flop
      incr held
    }
  }
}
utl::info FLW 112 "$held port flops held in the strips along their edges"
