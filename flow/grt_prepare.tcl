# the router's own timer settings, from its make include
eval $::env(TIMER_SETUP)

# the stock step repairs setup and hold in one call; here hold is repaired apart,
# as in the clock tree stage
source $::env(DESIGN_DIR)/hold_repair.tcl
if { [info commands ::stock_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::stock_repair_timing_helper
}
proc ::repair_timing_helper { args } {
  repair_setup_then_hold ::stock_repair_timing_helper
}
