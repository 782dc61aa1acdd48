set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set macros {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# the corner's LVT and SLVT views, the RVT buffer that drives the ports, and the
# macros' single view
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
if { [llength $libraries] != 11 } {
  puts "FAIL $check_name: [llength $libraries] standard-cell libraries for $corner, 11 expected"
  exit 1
}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_def $::env(LAYOUT_DEF)
read_spef $::env(SPEF)
