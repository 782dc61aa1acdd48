# macros by master and hierarchy, in natural name order; count is a number or a
# range {least most}
proc macro_group { master hierarchy count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match "*${hierarchy}*" [$inst getName]] } {
      dict set found [$inst getName] $inst
    }
  }
  lassign $count least most
  if { $most eq "" } {
    set most $least
  }
  if { [dict size $found] < $least || [dict size $found] > $most } {
    utl::error FLW 101 "expected [join $count { to }] $master under $hierarchy, found [dict size $found]"
  }
  set group {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend group [dict get $found $name]
  }
  return $group
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap_up { value pitch } {
  return [expr { round(ceil($value / $pitch - 1e-6) * $pitch * 1000.0) / 1000.0 }]
}

proc snap_down { value pitch } {
  return [expr { round(floor($value / $pitch + 1e-6) * $pitch * 1000.0) / 1000.0 }]
}

proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set core [[ord::get_db_block] getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set m4_pitch 0.048
set site_width 0.054

# row staging and the return buffer hold 128-bit slices, or 256-bit halves in the
# wide-memory derivative
set half_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_256x256" } {
    incr half_count
  }
}
if { $half_count > 0 } {
  set staging [macro_group fakeram7_256x256 u_row_staging 8]
  set return_buffer [macro_group fakeram7_256x256 u_return_buffer 4]
} else {
  set staging [macro_group fakeram_256x128 u_row_staging 16]
  set return_buffer [macro_group fakeram_256x128 u_return_buffer 8]
}
set index_buffer [macro_group fakeram_256x64 u_index_buffer 8]
# one lane table a lane, two to eight lanes
set lane_tables [macro_group fakeregfile_128x64 u_lane {2 8}]
set offset_tables [macro_group fakeram7_256x32 u_slot_scan 2]
set scoreboard [macro_group fakeram7_256x32 u_scoreboard 4]

lassign [master_size [lindex $staging 0]] wide_width slice_height
lassign [master_size [lindex $index_buffer 0]] index_width index_height
lassign [master_size [lindex $lane_tables 0]] lane_width lane_height
lassign [master_size [lindex $offset_tables 0]] narrow_width narrow_height

# bands and channels hold port flops, hold buffers and the bank merge
set axi_band 12.0
set link_band 12.0
set staging_channel 14.0
set least_channel 12.0

# macro heights are whole M4 pitches, so stacks from a snapped edge keep every pin on a track.
# Stacked macros stand two M4 tracks apart, because a wire to the lowest pin of a macro
# breaks M4 spacing to the obstruction of the macro under it when they abut.
set south [snap_up $core_ly $m4_pitch]
set north [snap_down $core_uy $m4_pitch]
set stack_gap [expr { 2 * $m4_pitch }]

# slice s is macro row s from the south
set slice_y {}
for { set slice 0 } { $slice < 4 } { incr slice } {
  lappend slice_y [expr { $south + $slice * ($slice_height + $stack_gap) }]
}

set return_x [snap_up [expr { $core_lx + $axi_band }] $site_width]
if { $half_count > 0 } {
  # return buffer: one column facing the middle, where its write data arrives and its
  # read registers stand. Half h of bank m is macro row 2h + m, so rows 0 and 1 hold
  # the bits of slices 0 and 1.
  foreach inst $return_buffer index [lsearch -all $return_buffer *] {
    set bank [expr { $index / 2 }]
    set half [expr { $index % 2 }]
    put_macro $inst $return_x [lindex $slice_y [expr { 2 * $half + $bank }]] MY
  }
  set return_east [expr { $return_x + $wide_width }]

  # row staging: banks 0 and 1 in the west column, 2 and 3 in the east column, facing
  # each other across one channel that holds every staging pin, the bank merge and the
  # write stage. The channel takes the width of the two channels of the slice layout,
  # whose pins it holds.
  set east_x [snap_down [expr { $core_ux - $link_band - $wide_width }] $site_width]
  set west_x [snap_down [expr { $east_x - 2 * $staging_channel - $wide_width }] $site_width]
  set column_x [list $west_x $east_x]
  set bank3_x $east_x
  foreach inst $staging index [lsearch -all $staging *] {
    set bank [expr { $index / 2 }]
    set half [expr { $index % 2 }]
    set column [expr { $bank / 2 }]
    set row [expr { 2 * $half + $bank % 2 }]
    put_macro $inst [lindex $column_x $column] [lindex $slice_y $row] [lindex {MY R0} $column]
  }

  # the released block's pins end where the columns of the slice layout end, so its
  # edges are kept for pins.tcl: return buffer east, staging bank 0 east and index
  # buffer west, for 256x128 macros 16.72 um wide
  set slice_width 16.72
  set slice_bank3_x [snap_down [expr { $core_ux - $link_band - $slice_width }] $site_width]
  set slice_bank1_x [snap_down [expr { $slice_bank3_x - 2 * $slice_width - $staging_channel }] $site_width]
  set slice_index_x [snap_down [expr { $slice_bank1_x - $slice_width - $staging_channel - $index_width }] $site_width]
  set slice_layout_edges {}
  foreach edge [list [expr { $return_x + 2 * $slice_width }] $slice_bank1_x $slice_index_x] {
    lappend slice_layout_edges [expr { round($edge * 1000.0) / 1000.0 }]
  }

  # index buffer faces the lanes, back to back with the west staging column. The two
  # abut exactly, as the return banks of the slice layout do, because a gap of less
  # than a site leaves their M4 obstructions too close for the router.
  set index_x [expr { $west_x - $index_width }]
  set staging_channel_width [expr { $east_x - $west_x - $wide_width }]
} else {
  # return buffer: bank 0 faces the axi band, bank 1 backs onto it and faces the middle
  foreach inst $return_buffer index [lsearch -all $return_buffer *] {
    set bank [expr { $index / 4 }]
    set slice [expr { $index % 4 }]
    set x [expr { $return_x + $bank * $wide_width }]
    put_macro $inst $x [lindex $slice_y $slice] [lindex {R0 MY} $bank]
  }
  set return_east [expr { $return_x + 2 * $wide_width }]

  # row staging: bank b is column b, in back-to-back pairs. Banks 1 and 2 face each
  # other across one channel, bank 0 faces the middle and bank 3 the link band, so the
  # bank merge runs east and crosses every column once.
  set bank3_x [snap_down [expr { $core_ux - $link_band - $wide_width }] $site_width]
  set bank1_x [snap_down [expr { $bank3_x - 2 * $wide_width - $staging_channel }] $site_width]
  set column_x [list [expr { $bank1_x - $wide_width }] $bank1_x [expr { $bank3_x - $wide_width }] $bank3_x]
  foreach inst $staging index [lsearch -all $staging *] {
    set bank [expr { $index / 4 }]
    set slice [expr { $index % 4 }]
    put_macro $inst [lindex $column_x $bank] [lindex $slice_y $slice] [lindex {R0 MY R0 MY} $bank]
  }

  # index buffer faces the lanes, with the channel of staging bank 0 behind it
  set index_x [snap_down [expr { [lindex $column_x 0] - $staging_channel - $index_width }] $site_width]
  set staging_channel_width [expr { [lindex $column_x 0] - $index_x - $index_width }]
}
foreach inst $index_buffer index [lsearch -all $index_buffer *] {
  put_macro $inst $index_x [expr { $south + $index * ($index_height + $stack_gap) }] R0
}

# middle spine on the north core edge: scoreboard and offset tables face west to
# the writeback and release side, lane tables face east to the lanes and the map.
# The lane tables draw the most current for their area, so the spine follows the
# bumps, whose lattice is centred on the die with VDD and VSS rows and columns every
# 50 um, half a pitch apart. The tables stand where they stand against the lattice in
# the 8-lane block, whose drop was 2.48% on VDD and 2.79% on VSS: their centre 9.89 um
# east of a VDD column (a return channel of 18.4 um there), and the top table's centre
# 5.37 um under a VSS row. Held to the north edge of the two-lane derivative instead,
# the top table lay 11.3 um under a VSS row whose bumps the core edge cuts, and VSS
# dropped 3.2%.
set bump_pitch 50.0
set die [[ord::get_db_block] getDieArea]
set die_center [expr { ([ord::dbu_to_microns [$die xMin]] + [ord::dbu_to_microns [$die xMax]]) / 2.0 }]
set die_middle [expr { ([ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die yMax]]) / 2.0 }]
set spine_from_column [expr { 9.89 - $narrow_width - $lane_width / 2.0 }]
set vdd_column [expr { $die_center - $bump_pitch * floor($die_center / $bump_pitch) }]
while { $vdd_column + $spine_from_column < $return_east + $least_channel } {
  set vdd_column [expr { $vdd_column + $bump_pitch }]
}
set spine_x [snap_up [expr { $vdd_column + $spine_from_column }] $site_width]

# The lane tables' pins face east on M4. Where that edge falls under a pair of core
# M5 straps (pairs every 2.7 um from 0.3 um, 0.312 um wide), the straps and their
# vias wall the pins in, and the first route of the speed grade left 497 violations
# along it. The spine then moves west by whole sites to the first place where the
# edge stands 2 nm short of an M5 track, as in the 8-lane block, with at least 1 um
# of M5 before the next pair to the east. With 0.70 um there, as in the 8-lane
# block, two of three layouts of the grade left violations along the edge.
set strap_pitch 2.7
set strap_first 0.3
set strap_pair 0.312
set m5_pitch 0.048
set m5_first 0.012
proc strap_phase { edge } {
  upvar core_lx core_lx strap_pitch pitch strap_first first
  return [expr { fmod($edge - $core_lx - $first + $pitch, $pitch) }]
}
set pin_edge [expr { $spine_x + $narrow_width + $lane_width }]
set phase [strap_phase $pin_edge]
if { $phase < $strap_pair + 0.3 || $phase > $strap_pitch - 0.3 } {
  set moved ""
  for { set step 1 } { $step < 200 && $moved eq "" } { incr step } {
    set edge [expr { $pin_edge - $step * $site_width }]
    set track_gap [expr { $m5_pitch - fmod($edge - $m5_first + 1e-4, $m5_pitch) - 1e-4 }]
    set phase [strap_phase $edge]
    if { abs($track_gap - 0.002) < 0.0005 && $phase >= $strap_pair + 0.3 && $strap_pitch - $phase >= 1.0 } {
      set moved $step
    }
  }
  if { $moved eq "" } {
    utl::error FLW 105 "no place for the spine clear of the M5 straps"
  }
  set spine_x [expr { round($spine_x / $site_width - $moved) * $site_width }]
  utl::info FLW 104 [format "spine moved %d sites west, off the M5 straps at the lane tables' pins" $moved]
}
set lane_x [expr { $spine_x + $narrow_width }]
set lane_region [expr { $index_x - $lane_x - $lane_width }]
if { $lane_region < $least_channel } {
  utl::error FLW 102 "the lane region is [format %.1f $lane_region] um wide; the core is too narrow"
}
set vss_row [expr { $die_middle + $bump_pitch / 2.0 }]
set vss_row [expr { $vss_row + $bump_pitch * floor(($north - $vss_row) / $bump_pitch) }]
set spine_top [expr { $vss_row - 5.37 + $lane_height / 2.0 }]
while { $spine_top > $north + $m4_pitch } {
  set spine_top [expr { $spine_top - $bump_pitch }]
}
set spine_top [expr { min($north, [snap_down $spine_top $m4_pitch]) }]

# a spine that stops short of the north edge by less than a channel stands flush
# with it, since the gap could hold no logic (1.11 um on the speed grade's die)
if { $north - $spine_top < $least_channel } {
  set spine_top $north
}
set spine_west [concat $scoreboard $offset_tables]
foreach inst $spine_west index [lsearch -all $spine_west *] {
  put_macro $inst $spine_x [expr { $spine_top - ($index + 1) * $narrow_height - $index * $stack_gap }] R0
}
foreach inst $lane_tables index [lsearch -all $lane_tables *] {
  put_macro $inst $lane_x [expr { $spine_top - ($index + 1) * $lane_height - $index * $stack_gap }] MY
}

utl::info FLW 103 [format "macros placed; axi band %.1f, return channel %.1f, lane region %.1f, staging channels %.1f, link band %.1f um" \
  [expr { $return_x - $core_lx }] [expr { $spine_x - $return_east }] $lane_region \
  $staging_channel_width [expr { $core_ux - $bank3_x - $wide_width }]]
