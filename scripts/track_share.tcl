# share of a layer's routing tracks in the core that supply metal takes, in percent,
# counting the spacing that a minimum-width wire keeps from a wide strap. With counts
# set, the result is {supply tracks, all tracks, share}, where supply tracks is the
# blocked length in whole tracks across the core.
proc track_share { block layer_name { counts 0 } } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if { $layer eq "NULL" } {
    error "track share: no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if { $grid eq "NULL" } {
    error "track share: no tracks on $layer_name"
  }
  set core [$block getCoreArea]
  set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
  set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
  if { $horizontal } {
    set low [$core yMin]; set high [$core yMax]
    set start [$core xMin]; set end [$core xMax]
  } else {
    set low [$core xMin]; set high [$core xMax]
    set start [$core yMin]; set end [$core yMax]
  }
  set inside {}
  foreach track $tracks {
    if { $track >= $low && $track <= $high } {
      lappend inside $track
    }
  }
  set tracks $inside
  if { [llength $tracks] < 2 } {
    error "track share: fewer than two $layer_name tracks in the core"
  }
  set first [lindex $tracks 0]
  set pitch [expr { [lindex $tracks 1] - $first }]
  set half_wire [expr { [$layer getWidth] / 2 }]

  # tracks that each strap blocks, with the span it blocks them over
  set blocked {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] ne $layer } {
          continue
        }
        set width [expr { $horizontal ? [$sbox getDY] : [$sbox getDX] }]
        set spacing [$layer getSpacing $width 0]
        set reach [expr { $spacing + $half_wire }]
        if { $horizontal } {
          set across_low [expr { [$sbox yMin] - $reach }]; set across_high [expr { [$sbox yMax] + $reach }]
          set along_low [$sbox xMin]; set along_high [$sbox xMax]
        } else {
          set across_low [expr { [$sbox xMin] - $reach }]; set across_high [expr { [$sbox xMax] + $reach }]
          set along_low [$sbox yMin]; set along_high [$sbox yMax]
        }
        set along_low [expr { max($along_low, $start) }]
        set along_high [expr { min($along_high, $end) }]
        if { $along_high <= $along_low } {
          continue
        }
        set index [expr { int(ceil(double($across_low - $first) / $pitch)) }]
        for { set position [expr { $first + $index * $pitch }] } { $position < $across_high } { incr position $pitch } {
          if { $position > $across_low && $position >= $low && $position <= $high } {
            dict lappend blocked $position [list $along_low $along_high]
          }
        }
      }
    }
  }

  # overlapping spans on one track count once
  set taken 0
  dict for {position spans} $blocked {
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if { $from > $reach } {
        incr taken [expr { $to - $from }]
        set reach $to
      } elseif { $to > $reach } {
        incr taken [expr { $to - $reach }]
        set reach $to
      }
    }
  }
  set share [expr { 100.0 * $taken / ([llength $tracks] * double($end - $start)) }]
  if { $counts } {
    return [list [expr { double($taken) / ($end - $start) }] [llength $tracks] $share]
  }
  return $share
}
