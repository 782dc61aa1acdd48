lassign $argv patch_file out_file
set_thread_count 1

# the spare cells are LVT, so the patch is mapped onto LVT views alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}

# only the gate types that a spare group holds, and the group's ties
set spare_types {NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 BUFx2 INVx1 TIEHIx1 TIELOx1}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $spare_types [lindex [split $name _] 0]] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

read_verilog $patch_file
synthesize -goal area
write_netlist $out_file
report_cell_usage
