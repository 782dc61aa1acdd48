set platform $::env(PLATFORM_DIR)
set out $::env(ECO_OUT)
file mkdir $out

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# timing of a layout at one corner on the parasitics that sign-off extracts; the
# arrivals step also lists the latest arrival and the setup slack at the pins that
# the patch starts from and ends at
if { $::env(ECO_STEP) in {timing arrivals} } {
  set corner $::env(CORNER)
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
  foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $::env(LAYOUT_DEF)
  eval $::env(TIMER_SETUP)

  # parasitics as sign-off extracts them
  source [file join [file dirname [info script]] extract.tcl]
  set label $::env(ECO_LABEL)
  extract_layout $::env(LAYOUT_DEF) $out/${label}_$corner.spef $out/${label}_${corner}_extract.log

  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out/${label}_$corner.spef

  if { $::env(ECO_STEP) eq "arrivals" } {
    set points [open $::env(ECO_POINTS)]
    set table [open $out/arrivals.tsv w]
    foreach name [split [string trim [read $points]] \n] {
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        set pin [get_ports -quiet $name]
      }
      if { $pin eq "" } {
        utl::error FLW 185 "eco: no pin $name"
      }
      set arrival [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
      set slack [get_property $pin slack_max]
      if { $slack eq "" || abs($slack) > 1e9 } {
        set slack 1e6
      }
      puts $table "$name\t$arrival\t$slack"
    }
    close $table
    close $points
    exit
  }

  # slack in ps, whatever the library's time unit
  set report [open $out/timing_${label}_$corner.rpt w]
  puts $report [format "%-6s setup %s %8.1f ps" $label $corner [expr { [sta::worst_slack_cmd max] * 1e12 }]]
  puts $report [format "%-6s hold  %s %8.1f ps" $label $corner [expr { [sta::worst_slack_cmd min] * 1e12 }]]
  close $report
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
  exit
}

read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

# edits of the patch: new nets first, then pins moved onto their nets
set touched {}
set edits [open $::env(ECO_EDITS)]
set taken {}
set changed_pins 0
foreach line [split [read $edits] \n] {
  if { $line eq "" } {
    continue
  }
  lassign [split $line \t] kind name pin net_name
  if { $kind eq "net" } {
    odb::dbNet_create $block $name
    dict set touched $name 1
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 180 "eco: no instance $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if { $iterm eq "NULL" || $net eq "NULL" } {
    utl::error FLW 181 "eco: no pin $name/$pin or net $net_name"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
  incr changed_pins
  if { [string match spare_* $name] } {
    dict set taken $name [[$inst getMaster] getName]
  }
}
close $edits

set counts {}
foreach master [dict values $taken] {
  dict incr counts $master
}
set summary [open $out/summary.rpt w]
puts $summary "spare cells taken: [dict size $taken]"
foreach master [lsort [dict keys $counts]] {
  puts $summary [format "  %-22s %3d" $master [dict get $counts $master]]
}
puts $summary "pins moved: $changed_pins"
puts $summary "nets changed: [dict size $touched]"
close $summary

# the held nets become special nets whose wires are fixed shapes, so the router
# neither routes them nor moves them; it then sees only the changed nets. Their
# wiring is spliced back into the start DEF afterwards.
proc wire_shapes { wire } {
  set shapes {}
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  set shape [odb::dbShape]
  while { [$walk next $shape] } {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lappend shapes [list via $via $box]
    } else {
      lappend shapes [list rect [$shape getTechLayer] $box]
    }
  }
  return $shapes
}

proc hold_wire { net shapes } {
  $net setSpecial
  if { [llength $shapes] == 0 } {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    lassign $item kind object box
    lassign $box x1 y1 x2 y2
    if { $kind eq "via" } {
      odb::dbSBox_create $swire $object [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }] NONE
    } else {
      odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
}

set held 0
set shape_count 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
    continue
  }
  set shapes {}
  if { [$net getWire] ne "NULL" } {
    set shapes [wire_shapes [$net getWire]]
  }
  hold_wire $net $shapes
  incr shape_count [llength $shapes]
  incr held
}
utl::info FLW 182 "eco: $held nets held with $shape_count shapes"

# the macros block M1 to M4 and stand in columns with gaps between them that the
# global router takes for room. Blocking each macro with its halo on those layers
# during global routing sends the changed nets around the columns, since the
# horizontal layer above them is M6, which is held. The blockages would count as
# shorts with the held wires, so they are gone before detailed routing.
set tech [ord::get_db_tech]
set halo [expr { 1 * [$block getDefUnits] }]
set blockages {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach name {M1 M2 M3 M4} {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] [expr { [$box xMin] - $halo }] \
      [expr { [$box yMin] - $halo }] [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}

# the changed nets are routed again from scratch on M2 to M5
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 183 "eco: wires of $cleared changed nets cleared, [expr {[dict size $touched] - $cleared}] new"

set_routing_layers -signal M2-M5
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

set list [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
write_def $out/routed.def

if { [file exists $out/drc.rpt] && [file size $out/drc.rpt] > 0 } {
  utl::error FLW 184 "eco: the router left violations, see $out/drc.rpt"
}
