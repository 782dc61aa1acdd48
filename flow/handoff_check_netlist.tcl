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

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $out/$top.v
link_design $top

set macros [get_cells -filter {ref_name =~ fake*}]
pass "netlist: [llength [get_cells *]] cells, [llength $macros] of them macros, [llength [get_ports *]] ports"

# ports against the abstract's signal pins
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set list [open $out/work/abstract_pins.txt]
set pins [lsort [split [string trim [read $list]] \n]]
close $list
if { $ports ne $pins } {
  set missing {}
  foreach pin $pins {
    if { $pin ni $ports } {
      lappend missing $pin
    }
  }
  set extra {}
  foreach port $ports {
    if { $port ni $pins } {
      lappend extra $port
    }
  }
  fail "netlist: ports and abstract pins differ, abstract only: [lrange $missing 0 9], netlist only: [lrange $extra 0 9]"
} else {
  pass "netlist: ports match the abstract's [llength $pins] signal pins"
}

# parasitics: a driver may lack them only where its net has no load, such as an
# unused carry output
if { [info exists ::env(HANDOFF_SPEF)] } {
  read_spef $::env(HANDOFF_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare 0
  set loaded {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    if { [string first / $name] >= 0 } {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      set net [get_nets -quiet $name]
    }
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
      lappend loaded $name
    } else {
      incr bare
    }
  }
  if { ![regexp {Found (\d+) partially unannotated} $annotation - partial] } {
    fail "parasitics: no annotation report"
  } elseif { [llength $loaded] > 0 || $partial > 0 } {
    fail "parasitics: [llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 9]), $partial partly annotated"
  } else {
    pass "parasitics: every loaded net annotated, $bare drivers without load"
  }
}

if { $failures > 0 } {
  puts "netlist check: $failures failures"
  exit 1
}
puts "netlist check: pass"
