# the router's own timer settings, from its make include
eval $::env(TIMER_SETUP)
