source [file join [file dirname [info script]] handoff_load.tcl]

# every layer in use is closed over the whole die, since the top has no layer above
# M7 to route across the block
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
