set block [ord::get_db_block]
set db [ord::get_db]

# a part of the placed logic holds at most this many cells, and none of its
# cells lies farther than the reach from the part's anchor (Manhattan)
set group_cells 2400
if { [env_var_exists_and_non_empty SPARE_GROUP_CELLS] } {
  set group_cells $::env(SPARE_GROUP_CELLS)
}
set group_reach [ord::microns_to_dbu 45]

# cells of a group, named spare_<group>_<kind>
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  inv0  INVx1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}

# inputs of the inverting gates go high and the rest low, so every spare output
# rests at 0; the flop's D is low and its SI, SE and CLK are connected below
set high_kinds {nand2 nor2 aoi22 oai22 inv0 inv1}

foreach {kind master_name} $spare_kinds {
  if { [$db findMaster $master_name] eq "NULL" } {
    utl::error FLW 180 "no master $master_name for the $kind spare"
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    utl::error FLW 181 "the design already holds spare cells, such as [$inst getName]"
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# placed logic cells {x y inst}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 182 "[$inst getName] is not placed"
  }
  lappend cells [list {*}[center $inst] $inst]
}

# the cell nearest the centre of a part's cells, which sits in a row outside every
# halo, and the greatest distance from it to a cell of the part
proc anchor { cells } {
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    incr sum_x [lindex $cell 0]
    incr sum_y [lindex $cell 1]
  }
  set mean_x [expr { $sum_x / [llength $cells] }]
  set mean_y [expr { $sum_y / [llength $cells] }]
  set best ""
  set best_distance -1
  foreach cell $cells {
    set distance [expr { abs([lindex $cell 0] - $mean_x) + abs([lindex $cell 1] - $mean_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $cell
      set best_distance $distance
    }
  }
  lassign $best x y
  set reach 0
  foreach cell $cells {
    set distance [expr { abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) }]
    if { $distance > $reach } {
      set reach $distance
    }
  }
  return [list {*}$best $reach]
}

# bisection across the longer side of each part: a part over the cell limit is cut
# into equal shares of cells, a part that only reaches too far is cut at the middle
# of its box, so that dense logic gets more groups and thin bands get no fewer
# than their length needs
set pending [list $cells]
set groups {}
while { [llength $pending] > 0 } {
  set part [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  lassign [anchor $part] x y inst reach
  set count [llength $part]
  if { $count <= $group_cells && $reach <= $group_reach } {
    lappend groups [list $x $y $inst $count $reach]
    continue
  }

  set xs [lsort -integer [lmap cell $part { lindex $cell 0 }]]
  set ys [lsort -integer [lmap cell $part { lindex $cell 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set values [expr { $axis == 0 ? $xs : $ys }]
  set part [lsort -integer -index $axis $part]
  if { $count > $group_cells } {
    set shares [expr { ($count + $group_cells - 1) / $group_cells }]
    set cut [expr { $count * ($shares / 2) / $shares }]
  } else {
    set middle [expr { ([lindex $values 0] + [lindex $values end]) / 2 }]
    set cut [expr { [lsearch -sorted -bisect -integer $values $middle] + 1 }]
  }
  lappend pending [lrange $part 0 [expr { $cut - 1 }]] [lrange $part $cut end]
}
set groups [lsort -integer -index 1 [lsort -integer -index 0 $groups]]
utl::info FLW 183 "[llength $cells] placed logic cells in [llength $groups] spare groups"

# scan_en leaves of the stitching, for the spare flops' shift enable
set enable_leaves {}
foreach inst [$block getInsts] {
  if { [string match scan_en_tree_0_* [$inst getName]] } {
    lappend enable_leaves [list {*}[center $inst] [[$inst findITerm Y] getNet]]
  }
}
if { [llength $enable_leaves] == 0 } {
  utl::error FLW 184 "no scan_en leaf buffer for the spare flops"
}
set clock_net [[$block findBTerm clk] getNet]

# each group is laid in one row from its anchor eastward; legalization finds the
# free sites nearby
set spares {}
foreach group $groups index [lsearch -all $groups *] {
  lassign $group x y anchor_inst
  lassign [$anchor_inst getLocation] row_x row_y
  set orient [$anchor_inst getOrient]
  set high [odb::dbNet_create $block spare_${index}_high]
  set low [odb::dbNet_create $block spare_${index}_low]

  foreach {kind master_name} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${index}_$kind]
    $inst setOrient $orient
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus PLACED
    set row_x [expr { $row_x + [[$inst getMaster] getWidth] }]
    lappend spares [list $inst $x $y]

    if { $kind eq "tiehi" } {
      [$inst findITerm H] connect $high
    } elseif { $kind eq "tielo" } {
      [$inst findITerm L] connect $low
    } elseif { $kind eq "flop" } {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      set leaf [lindex [lsort -integer -index 1 [lmap leaf $enable_leaves {
        list [lindex $leaf 2] [expr { abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y) }]
      }]] 0 0]
      [$inst findITerm SE] connect $leaf
    } else {
      set tie [expr { $kind in $high_kinds ? $high : $low }]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $tie
        }
      }
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}

# supplies by the rules of the grid
global_connect
foreach spare $spares {
  set inst [lindex $spare 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 185 "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

detailed_placement
check_placement -verbose

# repairs may neither size, buffer nor remove a spare gate or tie cell. The flops
# are left free until the tree is built, because the tree builder stops on a
# flop that may not be touched.
set moved 0
foreach spare $spares {
  lassign $spare inst x y
  lassign [center $inst] spare_x spare_y
  set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
  if { $distance > $moved } {
    set moved $distance
  }
  if { ![string match *_flop [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
set area 0
foreach spare $spares {
  set master [[lindex $spare 0] getMaster]
  incr area [expr { [$master getWidth] * [$master getHeight] }]
}
utl::info FLW 186 [format "%d spare cells placed, %.1f um2, at most %.2f um from their group's anchor" \
                     [llength $spares] [expr { $area / double([$block getDbUnitsPerMicron]) ** 2 }] [ord::dbu_to_microns $moved]]
