set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

if { [info exists ::env(HANDOFF_LIBS)] } {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}

read_def $::env(LAYOUT_DEF)
