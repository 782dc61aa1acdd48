# setup first with the kit's hold-delay cells barred, since setup repair would take
# them for small buffers; hold then uses them, one cell in place of a chain, and
# mends only the ends that miss the margin
proc repair_setup_then_hold { repair } {
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  $repair -setup
  unset_dont_use $hold_cells
  $repair -hold {*}$::env(HOLD_REPAIR_ARGS)
  set_dont_use $hold_cells
}
