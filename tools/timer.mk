# the router's timer for make timer-correlation (mk/timer.mk)

TIMER_LAYPNR ?= $(LAYPNR) -exit -no_init -threads 4

# laypnr takes inputs of one gate that carry the same signal as switching together, which
# read hold at some registers up to 15 ps worse than sign-off; off, since OpenSTA has no such case
TIMER_LAYPNR_SETUP ?= set_joint_inputs 0

.PHONY: timer-router

timer-router:
	@mkdir -p $(TIMER_OUT)
	@failed=0; \
	$(call TIMER_SESSION,router,openroad,SS,$(TIMER_LAYPNR),$(TIMER_LAYPNR_SETUP)); \
	$(call TIMER_SESSION,router,openroad,FF,$(TIMER_LAYPNR),$(TIMER_LAYPNR_SETUP)); \
	exit $$failed
