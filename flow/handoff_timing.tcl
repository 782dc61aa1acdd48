source [file join [file dirname [info script]] handoff_load.tcl]

# the router's own timer settings, from its make include
eval $::env(TIMER_SETUP)

# The parasitics go in ahead of the constraints, so that the reference register of the
# port budgets is picked on the routed tree, and again after them, because a load set
# after read_spef is timed wrongly until the file is read again. With the constraints
# first, the budgets at SS counted from a register about 12 ps after the mean arrival.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

report_worst_slack -max
report_worst_slack -min
report_tns

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIBERTY)
