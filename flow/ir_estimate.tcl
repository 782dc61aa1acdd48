set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] {
  read_lef $lef
}
set macro_power {fakeram_256x128 3.0e-3 fakeram_256x64 2.0e-3 fakeram7_256x32 1.5e-3 fakeregfile_128x64 1.5e-3}
foreach {macro power} $macro_power {
  read_lef $platform/lef/$macro.lef
}

# SS views, as the drop is judged at SS
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach {macro power} $macro_power {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# a rebuilt grid is tried on the same cells
if { [info exists ::env(GRID_TCL)] } {
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source $::env(GRID_TCL)
  pdngen
}

# switching estimate: a tenth of the nets toggle each cycle
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1

# sign-off adds the fixed macro power to each macro's own Liberty power at the workload,
# so both are carried here. The second table is that Liberty power, in W.
set macro_workload {fakeram_256x128 3.9e-3 fakeram_256x64 3.8e-3 fakeram7_256x32 3.8e-3 fakeregfile_128x64 7.4e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    set power [expr { [dict get $macro_power $master] + [dict get $macro_workload $master] }]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
}

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(BUMPS_DIR)/$net.vsrc -voltage_file $::env(BUMPS_DIR)/$net.voltage.csv
}
