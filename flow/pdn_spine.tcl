# VSS strap on M7 at the landing window east of the spine
#
# The spine's VSS current leaves east on the M6 VSS straps to the first VSS M7 strap
# that lands in a bump's window. On the speed grade that strap stood 1.2 um inside the
# window, and the M6 run to it and its vias held 13 of the 19.9 mV of the worst VSS drop
# (runs/drop-01.rst). One more VSS strap on M7 stands at the window's west edge over the
# spine's height, so that every M6 VSS strap lands a micron sooner through a second via.
# M5 and M6 stay as they are along the lane tables' pin edge.
set block [ord::get_db_block]
set vss [$block findNet VSS]
set m7 [[ord::get_db_tech] findLayer M7]

set spine {}
foreach inst [$block getInsts] {
  if { [lsearch -exact {fakeregfile_128x64 fakeram7_256x32} [[$inst getMaster] getName]] >= 0 } {
    lappend spine [$inst getBBox]
  }
}
if { [llength $spine] == 0 } {
  utl::error FLW 120 "no spine macros for the VSS strap"
}
set pin_edge [tcl::mathfunc::max {*}[lmap box $spine { $box xMax }]]
set south [tcl::mathfunc::min {*}[lmap box $spine { $box yMin }]]
set north [tcl::mathfunc::max {*}[lmap box $spine { $box yMax }]]

# VSS bump columns every 50 um, half a pitch east of the VDD columns of the lattice
# centred on the die; each bump lands on the straps within 10 um of it
set die [$block getDieArea]
set pitch [ord::microns_to_dbu 50.0]
set reach [ord::microns_to_dbu 10.0]
set column [expr { ([$die xMin] + [$die xMax]) / 2 + $pitch / 2 }]
while { $column - $reach > $pin_edge } {
  set column [expr { $column - $pitch }]
}
while { $column - $reach < $pin_edge } {
  set column [expr { $column + $pitch }]
}
set strap_x ""
foreach track [[$block findTrackGrid $m7] getGridX] {
  if { $track >= $column - $reach + [ord::microns_to_dbu 0.1] } {
    set strap_x $track
    break
  }
}

# the strap joins every VSS M6 strap that it crosses, by pdngen's own M6 to M7 via
set half [ord::microns_to_dbu 0.272]
set rows {}
set via67 ""
foreach wire [$vss getSWires] {
  foreach sbox [$wire getWires] {
    if { [$sbox isVia] } {
      set via [$sbox getBlockVia]
      if { $via ne "NULL" && [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7" } {
        set via67 $via
      }
      continue
    }
    set layer [[$sbox getTechLayer] getName]
    if { $layer eq "M6" && [$sbox xMin] < $strap_x && [$sbox xMax] > $strap_x } {
      lappend rows [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
    }
    if { $layer eq "M7" && abs(([$sbox xMin] + [$sbox xMax]) / 2 - $strap_x) < [ord::microns_to_dbu 1.0] } {
      utl::error FLW 121 "a VSS M7 strap already stands at [ord::dbu_to_microns $strap_x] um"
    }
  }
}
if { $via67 eq "" || [llength $rows] == 0 } {
  utl::error FLW 122 "no VSS M6 straps or M6 to M7 vias to join"
}
set swire [lindex [$vss getSWires] 0]
odb::dbSBox_create $swire $m7 [expr { $strap_x - $half }] $south [expr { $strap_x + $half }] $north STRIPE
set vias 0
foreach y [lsort -integer -unique $rows] {
  if { $y - $half > $south && $y + $half < $north } {
    odb::dbSBox_create $swire $via67 $strap_x $y STRIPE
    incr vias
  }
}
utl::info FLW 123 [format "VSS strap on M7 at x = %.3f um, from %.3f to %.3f um, %d vias" \
  [ord::dbu_to_microns $strap_x] [ord::dbu_to_microns $south] [ord::dbu_to_microns $north] $vias]
