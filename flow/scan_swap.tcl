set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 120 "no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name - drive vt] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  } elseif { [string match DFF* $master_name] } {
    lappend kept "[$inst getName] ($master_name)"
    continue
  } else {
    continue
  }
  if { $scan_master eq "NULL" } {
    utl::error FLW 121 "no scan flop for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if { $net ne "NULL" && $type ne "POWER" && $type ne "GROUND" } {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }

  # the shift input stays open until the chains are stitched after global placement
  [$scan findITerm SE] connect $scan_enable
  if { $group ne "NULL" } {
    $group addInst $scan
  }
  if { $status ne "NONE" } {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 122 "$swapped flops swapped for scan flops"
if { [llength $kept] > 0 } {
  utl::warn FLW 123 "[llength $kept] flops have no scan twin, such as [lindex $kept 0]"
}
