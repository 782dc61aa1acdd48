# the router's timer for make timer-correlation (mk/timer.mk)

TIMER_LAYPNR ?= $(LAYPNR) -exit -no_init -threads 4

# the flow's own timer settings (flow.mk)
TIMER_LAYPNR_SETUP ?= $(FLOW_TIMER_SETUP)

.PHONY: timer-router

timer-router:
	@mkdir -p $(TIMER_OUT)
	@failed=0; \
	$(call TIMER_SESSION,router,openroad,SS,$(TIMER_LAYPNR),$(TIMER_LAYPNR_SETUP)); \
	$(call TIMER_SESSION,router,openroad,FF,$(TIMER_LAYPNR),$(TIMER_LAYPNR_SETUP)); \
	exit $$failed
