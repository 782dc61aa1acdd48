set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_OUT)
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass { message } {
  puts "pass $message"
}

# the kit's own nine-layer technology, so that a shape above M7 is read rather than dropped
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $out/$top.lef

set master [[ord::get_db] findMaster $top]
if { $master eq "NULL" } {
  fail "abstract: no macro $top"
  exit 1
}
if { [$master getType] ne "BLOCK" } {
  fail "abstract: class [$master getType], not BLOCK"
}

# layers that the product does not have
set above {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7 } {
    lappend above $name
  } elseif { [$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL"
             && [[$layer getLowerLayer] getRoutingLevel] >= 7 } {
    lappend above $name
  }
}

# outline against the layout's die
set def [open $::env(LAYOUT_DEF)]
while { [gets $def line] >= 0 } {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line - units] } {
    continue
  }
  if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line - x0 y0 x1 y1] } {
    break
  }
}
close $def
set die_width [expr { double($x1 - $x0) / $units }]
set die_height [expr { double($y1 - $y0) / $units }]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
  fail "abstract: size $width x $height um, the die is $die_width x $die_height um"
} else {
  pass "abstract: size $width x $height um"
}

# pins
set signal_pins {}
set pin_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set type [$mterm getSigType]
  if { [llength $layers] == 0 } {
    fail "abstract: pin $name has no shape"
  }
  foreach layer $layers {
    if { $layer in $above } {
      fail "abstract: pin $name on $layer"
    }
    dict incr pin_layers $layer
  }
  if { $type in {POWER GROUND} } {
    set expected [dict get {VDD POWER VSS GROUND} $name]
    if { $type ne $expected || $layers ne "M7" } {
      fail "abstract: supply pin $name is $type on $layers, expected $expected on M7"
    } else {
      pass "abstract: supply pin $name ($type) on M7"
    }
  } else {
    lappend signal_pins $name
  }
}
foreach supply {VDD VSS} {
  if { [$master findMTerm $supply] eq "NULL" } {
    fail "abstract: no supply pin $supply"
  }
}
pass "abstract: [llength $signal_pins] signal pins, pins by layer: $pin_layers"

# obstructions on every layer that the block routes
set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
foreach layer [dict keys $obstructed] {
  if { $layer in $above } {
    fail "abstract: obstruction on $layer"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { ![dict exists $obstructed $layer] } {
    fail "abstract: no obstruction on $layer"
  }
}
pass "abstract: obstructions on [lsort [dict keys $obstructed]]"

# pin list for the netlist check
set list [open $out/work/abstract_pins.txt w]
puts $list [join [lsort $signal_pins] \n]
close $list

if { $failures > 0 } {
  puts "abstract check: $failures failures"
  exit 1
}
puts "abstract check: pass"
