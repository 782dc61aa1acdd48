set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
