set check_name "clock levels"
set clock_name [expr { [info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk" }]
set routed [expr { [info exists ::env(SPEF)] && $::env(SPEF) ne "" }]

# a placed layout has no parasitics yet, so the loader's read_spef is skipped and
# the wires are estimated below
if { !$routed } {
  set ::env(SPEF) ""
  rename read_spef read_spef_file
  proc read_spef { args } {}
}
source [file join [file dirname [info script]] layout_corner.tcl]
if { !$routed } {
  rename read_spef ""
  rename read_spef_file read_spef
}
read_sdc $::env(FUNC_SDC)

unset_timing_derate
set_propagated_clock [all_clocks]
if { !$routed } {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# pin properties crash the timer while its graph is unbuilt, so time the design first
report_worst_slack -max

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set port [$block findBTerm $clock_name]
if { $port eq "NULL" || [$port getNet] eq "NULL" } {
  puts "FAIL clock levels: no port $clock_name"
  exit 1
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# rising-edge arrival in ps, midway between early and late as in the clock report;
# below an odd count of inverters the register edge is a falling one
proc arrival { name inverted } {
  set edge [expr { $inverted ? "fall" : "rise" }]
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    return ""
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc short_master { name } {
  regsub {_ASAP7_75t_L$} $name {} name
  regsub {_ASAP7_75t_} $name {_} name
  return $name
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# routed wire length by layer in um, from the wire's paths; without a wire, the
# half perimeter of the pins on the clock estimate layer
proc wire_lengths { net } {
  global units
  set wire [$net getWire]
  set lengths {}
  if { $wire eq "NULL" } {
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set xs {}
    set ys {}
    foreach box $boxes {
      lappend xs [expr { ([lindex $box 0] + [lindex $box 2]) / 2 }]
      lappend ys [expr { ([lindex $box 1] + [lindex $box 3]) / 2 }]
    }
    if { [llength $xs] > 1 } {
      set hpwl [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      dict set lengths HPWL [expr { $hpwl / $units }]
    }
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    set previous [odb::dbWirePath_point_get $path]
    while { [$paths getNextShape $shape] } {
      set point [odb::dbWirePathShape_point_get $shape]
      if { ![[odb::dbWirePathShape_shape_get $shape] isVia] } {
        set layer [[odb::dbWirePathShape_layer_get $shape] getName]
        set length [expr { abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY]) }]
        if { ![dict exists $lengths $layer] } {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr { [dict get $lengths $layer] + $length / $units }]
      }
      set previous $point
    }
  }
  return $lengths
}

# walk the tree from the port, one net a step; cells holds each buffer and gate by name
set cells {}
set sinks {}
set others {}
set root_net [$port getNet]
set pending [list [list $root_net 0 0 "" $clock_name]]
while { [llength $pending] > 0 } {
  set next {}
  foreach item $pending {
    lassign $item net depth inverted parent driver_pin
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if { [$master isBlock] } {
        lappend sinks [list macro [pin_name $iterm] $inverted $parent $driver_pin]
      } elseif { [regexp {^(BUF|HB|INV|CKINV|ICG)} $master_name] } {
        set output [output_iterm $inst]
        set flips [expr { $inverted ^ [regexp {^(INV|CKINV)} $master_name] }]
        dict set cells [$inst getName] [dict create depth [expr { $depth + 1 }] master $master_name \
          input [pin_name $iterm] output [pin_name $output] inverted $inverted parent $parent \
          driver_pin $driver_pin net [$output getNet] loads 0 registers 0 macros 0]
        if { [$output getNet] ne "NULL" } {
          lappend next [list [$output getNet] [expr { $depth + 1 }] $flips [$inst getName] [pin_name $output]]
        }
      } elseif { [$master isSequential] } {
        lappend sinks [list register [pin_name $iterm] $inverted $parent $driver_pin]
      } else {
        lappend others [pin_name $iterm]
      }
    }
    if { $parent ne "" } {
      dict set cells $parent loads $loads
    }
  }
  set pending $next
}
if { [dict size $cells] == 0 } {
  puts "FAIL clock levels: no buffer on $clock_name"
  exit 1
}

# a SPEF of another layout still annotates the nets whose names it shares, so every
# driver of the tree must be annotated, or the delays are not those of this layout
if { $routed } {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $text \n] {
    dict set unannotated [string trim $line] 1
  }
  set bare {}
  if { [dict exists $unannotated $clock_name] } {
    lappend bare $clock_name
  }
  dict for {name cell} $cells {
    if { [dict exists $unannotated [dict get $cell output]] } {
      lappend bare [dict get $cell output]
    }
  }
  if { [llength $bare] > 0 } {
    puts "FAIL clock levels: [llength $bare] drivers of the $clock_name tree have no parasitics in [file tail $::env(SPEF)], such as [lindex $bare 0]"
    exit 1
  }
}

# registers and macro pins each cell reaches, counted upward from the sinks
foreach sink $sinks {
  lassign $sink kind pin inverted parent
  set counter [expr { $kind eq "macro" ? "macros" : "registers" }]
  dict set cells $parent $counter [expr { [dict get $cells $parent $counter] + 1 }]
}
set reach {}
dict for {name cell} $cells {
  set count [expr { [dict get $cell registers] + [dict get $cell macros] }]
  set up $name
  while { $up ne "" } {
    dict incr reach $up $count
    set up [dict get $cells $up parent]
  }
}
set total_sinks [llength $sinks]

# classes: the trunk is every cell above 1/8 of the sinks, so it ends where the
# tree splits into regions; a leaf drives registers; a macro tap drives macro pins alone
set trunk_share 0.125
dict for {name cell} $cells {
  set registers [dict get $cell registers]
  set macros [dict get $cell macros]
  if { [dict get $cell depth] == 1 } {
    set class root
  } elseif { $macros > 0 && $registers == 0 } {
    set class tap
  } elseif { $registers > 0 } {
    set class leaf
  } elseif { [string match ICG* [dict get $cell master]] } {
    set class gate
  } elseif { [dict get $reach $name] > $trunk_share * $total_sinks } {
    set class trunk
  } else {
    set class branch
  }
  dict set cells $name class $class
}

proc summary { values } {
  if { [llength $values] == 0 } {
    return {- - -}
  }
  set sorted [lsort -real $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc format_summary { values digits } {
  lassign [summary $values] least mean most
  if { $least eq "-" } {
    return "-"
  }
  return [format "%.${digits}f/%.${digits}f/%.${digits}f" $least $mean $most]
}

# per class and level: masters, fanout, wire by layer, arrival and delays
set keys {}
set class_order {root trunk gate branch leaf tap register macro}
set missing 0
set port_arrival [arrival $clock_name 0]
if { $port_arrival eq "" } {
  set port_arrival 0.0
}
dict for {name cell} $cells {
  set key [lsearch $class_order [dict get $cell class]],[dict get $cell depth]
  dict set keys $key 1
  set inverted [dict get $cell inverted]
  set arrive [arrival [dict get $cell input] $inverted]
  set out_inverted [expr { $inverted ^ [regexp {^(INV|CKINV)} [dict get $cell master]] }]
  set leave [arrival [dict get $cell output] $out_inverted]
  set driver_pin [dict get $cell driver_pin]
  if { [dict get $cell parent] eq "" } {
    set from $port_arrival
  } else {
    set from [arrival $driver_pin $inverted]
  }
  lappend level($key,masters) [short_master [dict get $cell master]]
  incr class_masters([dict get $cell class],[short_master [dict get $cell master]])
  lappend level($key,fanout) [dict get $cell loads]
  if { $arrive eq "" || $leave eq "" || $from eq "" } {
    incr missing
  } else {
    lappend level($key,arrival) $arrive
    lappend level($key,cell_delay) [expr { $leave - $arrive }]
    lappend level($key,wire_delay) [expr { $arrive - $from }]
  }
  if { [dict get $cell net] ne "NULL" } {
    lappend level($key,wires) [wire_lengths [dict get $cell net]]
  }
}
dict set keys -1,0 1
lappend level(-1,0,wires) [wire_lengths $root_net]
lappend level(-1,0,masters) port
lappend level(-1,0,fanout) [llength [$root_net getITerms]]

set register_arrivals {}
foreach sink $sinks {
  lassign $sink kind pin inverted parent driver_pin
  set depth [expr { [dict get $cells $parent depth] + 1 }]
  set key [lsearch $class_order $kind],$depth
  dict set keys $key 1
  set arrive [arrival $pin $inverted]
  set from [arrival $driver_pin $inverted]
  if { $arrive eq "" || $from eq "" } {
    incr missing
    continue
  }
  lappend level($key,arrival) $arrive
  lappend level($key,wire_delay) [expr { $arrive - $from }]
  lappend level($key,masters) $kind
  if { $kind eq "register" } {
    dict set register_arrivals [string map {\\ {}} [lindex [split $pin /] 0]] $arrive
  }
}
if { $missing > 0 } {
  puts "FAIL clock levels: $missing pins of the $clock_name tree have no arrival"
  exit 1
}

# port registers, found as in the clock report: the first register behind each
# signal input and the last ahead of each signal output
set signal_inputs {}
foreach input [all_inputs] {
  if { ![regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_en|scan_in.*)$} [get_full_name $input]] } {
    lappend signal_inputs $input
  }
}
set signal_outputs {}
foreach output [all_outputs] {
  if { ![regexp {^scan_out} [get_full_name $output]] } {
    lappend signal_outputs $output
  }
}
set port_pins {}
foreach path_end [find_timing_paths -from $signal_inputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path_end endpoint]
}
foreach path_end [find_timing_paths -to $signal_outputs -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
  lappend port_pins [get_property $path_end startpoint]
}
set port_registers {}
foreach pin $port_pins {
  if { [llength [get_ports -quiet [get_full_name $pin]]] > 0 } {
    continue
  }
  set instance [string map {\\ {}} [get_full_name [$pin instance]]]
  if { [dict exists $register_arrivals $instance] } {
    dict set port_registers $instance [dict get $register_arrivals $instance]
  }
}

set lines {}
set source [expr { $routed ? "routed wires and [file tail $::env(SPEF)]" : "placement estimate (wire rows give half perimeters)" }]
lappend lines "clock $clock_name of [file tail $::env(LAYOUT_DEF)] at $corner, $source"
lappend lines [format "trunk: cells above more than %.1f %% of the %d sinks" [expr { $trunk_share * 100 }] $total_sinks]
foreach name [dict keys $cells] {
  if { [dict get $cells $name class] eq "root" } {
    set box [[$block findInst $name] getBBox]
    set pin_box [$port getBBox]
    lappend lines [format "root: %s (%s) at %.1f, %.1f um, port %s at %.1f, %.1f um" $name [dict get $cells $name master] \
                     [expr { [$box xMin] / $units }] [expr { [$box yMin] / $units }] $clock_name \
                     [expr { [$pin_box xMin] / $units }] [expr { [$pin_box yMin] / $units }]]
  }
}
set trunk_lines {}
dict for {name cell} $cells {
  if { [dict get $cell class] in {root trunk} } {
    set box [[$block findInst $name] getBBox]
    lappend trunk_lines [list [dict get $cell depth] [format "%-8s %5d  %-28s %-8s %7.1f %7.1f %6d %7d" [dict get $cell class] \
      [dict get $cell depth] $name [short_master [dict get $cell master]] [expr { [$box xMin] / $units }] \
      [expr { [$box yMin] / $units }] [dict get $cell loads] [dict get $reach $name]]]
  }
}
lappend lines ""
lappend lines [format "%-8s %5s  %-28s %-8s %7s %7s %6s %7s" class level cell master "x um" "y um" fanout sinks]
foreach item [lsort -integer -index 0 $trunk_lines] {
  lappend lines [lindex $item 1]
}

lappend lines ""
lappend lines [format "%-8s %5s %6s  %-36s %-12s %-22s %-30s %-18s %-18s" \
                 class level cells masters fanout "arrival in ps" "wire um by layer" "wire delay ps" "cell delay ps"]
set class_totals {}
set order {}
foreach key [dict keys $keys] {
  lappend order [split $key ,]
}
foreach pair [lsort -index 1 -integer [lsort -index 0 -integer $order]] {
  set key [join $pair ,]
  set class [expr { [lindex $pair 0] < 0 ? "port" : [lindex $class_order [lindex $pair 0]] }]
  set masters {}
  foreach master $level($key,masters) {
    dict incr masters $master
  }
  set count [expr { $class eq "port" ? 1 : [llength $level($key,masters)] }]
  set master_text {}
  foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    lappend master_text "$master:$number"
  }
  set layers {}
  if { [info exists level($key,wires)] } {
    foreach lengths $level($key,wires) {
      dict for {layer length} $lengths {
        dict set layers $layer [expr { [dict exists $layers $layer] ? [dict get $layers $layer] + $length : $length }]
        dict set class_totals $class wire $layer [expr { [dict exists $class_totals $class wire $layer] \
                                                         ? [dict get $class_totals $class wire $layer] + $length : $length }]
      }
    }
  }
  set wire_text {}
  foreach layer [lsort [dict keys $layers]] {
    lappend wire_text [format "%s:%.0f" $layer [dict get $layers $layer]]
  }
  set fanout [expr { [info exists level($key,fanout)] ? [format_summary $level($key,fanout) 0] : "-" }]
  foreach field {arrival wire_delay cell_delay} {
    set $field [expr { [info exists level($key,$field)] ? $level($key,$field) : {} }]
  }
  dict set class_totals $class cells [expr { [dict exists $class_totals $class cells] ? [dict get $class_totals $class cells] + $count : $count }]
  lappend lines [format "%-8s %5d %6d  %-36s %-12s %-22s %-30s %-18s %-18s" \
                   $class [lindex $pair 1] $count [join [lrange $master_text 0 3] " "] $fanout \
                   [format_summary $arrival 1] [join $wire_text " "] [format_summary $wire_delay 1] [format_summary $cell_delay 1]]
}

lappend lines ""
lappend lines [format "%-8s %6s  %-48s %s" class cells "wire um by layer" masters]
foreach class [list port {*}$class_order] {
  if { ![dict exists $class_totals $class] } {
    continue
  }
  set wire_text {}
  set sum 0.0
  if { [dict exists $class_totals $class wire] } {
    dict for {layer length} [dict get $class_totals $class wire] {
      lappend wire_text [format "%s:%.0f" $layer $length]
      set sum [expr { $sum + $length }]
    }
  }
  set counts {}
  foreach name [array names class_masters $class,*] {
    lappend counts [lindex [split $name ,] 1] $class_masters($name)
  }
  set master_text {}
  foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend master_text "$master:$number"
  }
  lappend lines [format "%-8s %6d  %-48s %s" $class [dict get $class_totals $class cells] \
                   "[join [lsort $wire_text] " "] total [format %.0f $sum]" [join $master_text " "]]
}

set depths {}
foreach sink $sinks {
  dict incr depths [expr { [dict get $cells [lindex $sink 3] depth] }]
}
set depth_text {}
foreach depth [lsort -integer [dict keys $depths]] {
  lappend depth_text "$depth:[dict get $depths $depth]"
}
lappend lines ""
lappend lines "sinks by cells on their path: [join $depth_text " "]"
if { [llength $others] > 0 } {
  lappend lines "other loads on the tree: [llength $others], such as [lindex $others 0]"
}

lappend lines ""
lappend lines [format "%-16s %6s %8s %8s %8s" insertion count min mean max]
lassign [summary [dict values $port_registers]] least mean most
lappend lines [format "%-16s %6d %8.1f %8.1f %8.1f" "port registers" [dict size $port_registers] $least $mean $most]
lassign [summary [dict values $register_arrivals]] least mean most
lappend lines [format "%-16s %6d %8.1f %8.1f %8.1f" "all registers" [dict size $register_arrivals] $least $mean $most]

if { [dict size $port_registers] == 0 } {
  puts "FAIL clock levels: no port register on $clock_name"
  exit 1
}

puts [join $lines \n]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts "clock levels: pass"
