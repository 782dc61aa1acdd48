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
set block [ord::get_db_block]

# a rebuilt grid is tried on the same cells
if { [info exists ::env(GRID_TCL)] } {
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source $::env(GRID_TCL)
  pdngen
}

# sign-off adds the fixed macro power to each macro's own Liberty power at the
# workload. With POWER_TABLE (the instance table of a sign-off power run) every
# instance takes its figure from the workload; without it a tenth of the nets
# toggle each cycle and the macros take the Liberty power of the workload below.
set macro_workload {fakeram_256x128 3.9e-3 fakeram_256x64 3.8e-3 fakeram7_256x32 3.8e-3 fakeregfile_128x64 7.4e-3}
set instance_power {}
if { [info exists ::env(POWER_TABLE)] } {
  set table [open $::env(POWER_TABLE)]
  gets $table
  while { [gets $table line] >= 0 } {
    lassign [split $line \t] name cell internal switching leakage total
    if { $total > 0.0 } {
      dict set instance_power $name $total
    }
  }
  close $table
  if { [dict size $instance_power] == 0 } {
    utl::error FLW 114 "no instance power in $::env(POWER_TABLE)"
  }
} else {
  set_power_activity -input -activity 0.1
  set_power_activity -global -activity 0.1
}

set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set power 0.0
  if { [dict exists $instance_power $name] } {
    set power [dict get $instance_power $name]
    incr matched
  } elseif { [dict exists $macro_workload $master] && [dict size $instance_power] == 0 } {
    set power [dict get $macro_workload $master]
  }
  if { [dict exists $macro_power $master] } {
    set power [expr { $power + [dict get $macro_power $master] }]
  }
  if { $power > 0.0 } {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
}
if { [dict size $instance_power] > 0 } {
  utl::info FLW 115 "power of $matched of [dict size $instance_power] table instances set from the workload"
}

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(BUMPS_DIR)/$net.vsrc -voltage_file $::env(BUMPS_DIR)/$net.voltage.csv
}
