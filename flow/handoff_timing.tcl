source [file join [file dirname [info script]] handoff_load.tcl]

# the constraints go in ahead of the parasitics, because a load set after read_spef
# is timed wrongly until the file is read again
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min
report_tns

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIBERTY)
