# the expert map's read multiplexers are OA332 cells with eight inputs each; packed
# edge to edge they bring more pins under M2 and M3 than those tracks can reach
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match OA332x* [$master getName]] } {
      lappend padded [$master getName]
    }
  }
}
if { [llength $padded] == 0 } {
  utl::error FLW 160 "no OA332 master found to pad"
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 161 "placement padding of one site on each side of [join $padded {, }]"
