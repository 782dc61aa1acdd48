lassign $argv file_list out_dir lanes threads top stages_dir
file mkdir $out_dir
set_thread_count $threads

# libraries at the SS corner; LVT comes first, so it sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# RVT only for the port driver that the constraints name
read_liberty -dont_use {*_ASAP7_75t_R} [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]

# macros last
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
if { [info exists ::env(BLOCK_SRAM)] && $::env(BLOCK_SRAM) eq "wide" } {
    set macros {fakeram_256x64 fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# wires of the process
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef [glob $lef_dir/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# every flop must have a scan twin: DFFHQNx1 and x2 become SDFHx1 and x2 in the layout,
# while DFFHQx4 has none. scan flops, latches and flops with asynchronous pins stay out.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx3_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDF*
}

# sources
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match {#*} $line] || [string match {//*} $line]} continue
    lappend files $line
}
close $list
read_rtl -top $top -parameter NUM_LANES=$lanes {*}$files

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# port budgets count from the mean clock arrival at the registers, so the clock
# tree is not charged to port paths: clocks are ideal here
set_clock_latency 0 [all_clocks]

# inner stages guide the equivalence check and leave the netlist as it is
set stages {}
if {$stages_dir ne ""} {
    file delete -force $stages_dir
    set stages [list -stages $stages_dir]
}
synthesize -effort medium {*}$stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/paths.rpt

# threshold mix of the standard cells
array set count {R 0 L 0 SL 0}
set netlist [open $out_dir/$top.v]
foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*\S+_ASAP7_75t_(L|SL|R)\s} $line -> vt]} {
        incr count($vt)
    }
}
close $netlist
set total [expr {$count(R) + $count(L) + $count(SL)}]
set report [open $out_dir/vt.rpt w]
puts $report [format "RVT   %7d  %5.1f%%" $count(R) [expr {100.0 * $count(R) / $total}]]
puts $report [format "LVT   %7d  %5.1f%%" $count(L) [expr {100.0 * $count(L) / $total}]]
puts $report [format "SLVT  %7d  %5.1f%%" $count(SL) [expr {100.0 * $count(SL) / $total}]]
close $report
