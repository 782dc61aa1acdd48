# A route that leaves a few violations stuck at a macro edge or a pin closes once
# every signal wire within a few micrometres of them is cleared and routed afresh,
# so that the pins there are reached past other wires than those that blocked them.

proc violations_left { drc_report } {
  if { ![file exists $drc_report] } {
    utl::error FLW 162 "$drc_report is missing; the violations left are unknown"
  }
  set stream [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $left
}

proc wire_in_window { net window } {
  lassign $window x0 y0 x1 y1
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [$shape cget -shape]
      if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
        return 1
      }
    }
  }
  return 0
}

# clears the wires within reach (um) of each violation of the report and returns
# their count
proc clear_wires_near_violations { drc_report { reach 2 } } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  set windows {}
  foreach {match x0 y0 x1 y1} $boxes {
    set window {}
    foreach value [list $x0 $y0 $x1 $y1] sign {-1 -1 1 1} {
      lappend window [expr { round(($value + $sign * $reach) * $micron) }]
    }
    lappend windows $window
  }
  set left [regexp -all -line {^violation type:} $text]
  if { [llength $windows] != $left } {
    utl::error FLW 167 "$drc_report lists $left violations but [llength $windows] boxes"
  }
  set cleared 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    foreach window $windows {
      if { [wire_in_window $net $window] } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        break
      }
    }
  }
  return $cleared
}
