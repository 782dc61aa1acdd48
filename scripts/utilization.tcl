set aspect_target 1.6
set aspect_tolerance 0.01

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set failures 0

# the layout holds the macros of its synthesized netlist
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      dict set blocks [$master getName] 1
    }
  }
}
set macro_count 0
set netlist [open $::env(SYNTH_NETLIST)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*([A-Za-z]\w*)\s+\S} $line - master] && [dict exists $blocks $master] } {
    incr macro_count
  }
}
close $netlist

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc fail { message } {
  global failures
  incr failures
  puts "FAIL utilization: $message"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { [um [$die dx]] }]
set die_height [expr { [um [$die dy]] }]
set core_width [expr { [um [$core dx]] }]
set core_height [expr { [um [$core dy]] }]
set core_area [expr { $core_width * $core_height }]
if { $core_area <= 0 } {
  fail "the layout has no core rows"
  set core_area 1.0
}
set aspect [expr { $core_height / max($core_width, 1e-9) }]

# cell areas by kind; taps, fill and decaps hold no logic
set kinds {logic 0 taps 0 fill 0 macros 0}
set areas {logic 0.0 taps 0.0 fill 0.0 macros 0.0}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macros
  } elseif { [string match TAPCELL* $name] } {
    set kind taps
  } elseif { [string match FILLER* $name] || [string match DECAP* $name] } {
    set kind fill
  } else {
    set kind logic
  }
  dict incr kinds $kind
  dict set areas $kind [expr { [dict get $areas $kind] + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    incr unplaced
  }
}
set placed_area [expr { [dict get $areas logic] + [dict get $areas taps] + [dict get $areas macros] }]
set utilization [expr { 100.0 * $placed_area / $core_area }]
set filled [expr { 100.0 * ($placed_area + [dict get $areas fill]) / $core_area }]

set lines {}
lappend lines [format "%-28s %12s %8s" item "area um2" count]
lappend lines [format "%-28s %12.1f %8d" "standard cells (logic)" [dict get $areas logic] [dict get $kinds logic]]
lappend lines [format "%-28s %12.1f %8d" "tap cells" [dict get $areas taps] [dict get $kinds taps]]
lappend lines [format "%-28s %12.1f %8d" "fill and decap cells" [dict get $areas fill] [dict get $kinds fill]]
lappend lines [format "%-28s %12.1f %8d" "macros" [dict get $areas macros] [dict get $kinds macros]]
lappend lines [format "%-28s %12.1f" "core" $core_area]
lappend lines ""
lappend lines [format "%-28s %.3f x %.3f um" "die" $die_width $die_height]
lappend lines [format "%-28s %.3f x %.3f um" "core" $core_width $core_height]
lappend lines [format "%-28s %.3f:1 (limit %.2f +- %.2f)" "core height to width" $aspect $aspect_target $aspect_tolerance]
lappend lines [format "%-28s %.1f%% (cells, taps and macros over the core)" "utilization" $utilization]
lappend lines [format "%-28s %.1f%%" "with fill and decaps" $filled]
puts [join $lines \n]

if { abs($aspect - $aspect_target) > $aspect_tolerance } {
  fail [format "core %.3f x %.3f um is %.3f:1, not %.2f:1" $core_width $core_height $aspect $aspect_target]
}
if { [dict get $kinds macros] != $macro_count } {
  fail "[dict get $kinds macros] macros, $macro_count expected"
}
if { [dict get $kinds logic] == 0 } {
  fail "no standard cells"
}
if { $unplaced > 0 } {
  fail "$unplaced instances are not placed"
}
if { $filled > 100.0 + 1e-6 } {
  fail [format "the cells take %.1f%% of the core" $filled]
}

set report [open $::env(REPORT) w]
puts $report "area and outline of $::env(LAYOUT_DEF)"
puts $report [join $lines \n]
close $report

if { $failures > 0 } {
  puts "utilization: $failures failures"
  exit 1
}
puts "utilization: pass"
