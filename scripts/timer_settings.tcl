# the timer set as at sign-off, after the constraints. TIMER_SETUP carries the
# router's own settings, since its timer takes two inputs of one gate that carry one
# signal as switching together unless told not to, which reads hold up to 15 ps worse.
if { [info exists ::env(TIMER_SETUP)] } {
  eval $::env(TIMER_SETUP)
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
