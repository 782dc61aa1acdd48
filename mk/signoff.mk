# the whole sign-off: synthesis and layout from a clean build, the timing ECO
# included, then the own measurements of the layout and every check of the command;
# each runs whatever the others gave, and any failure fails the target

SIGNOFF_REPORTS = $(BUILD)/flow/reports/asap7/$(TOP)

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory synth final eco layout
	@status=0; \
	python3 scripts/check_route.py --timing $(SIGNOFF_REPORTS)/eco/6_finish.rpt \
	  --drc $(SIGNOFF_REPORTS)/base/5_route_drc.rpt --drc $(SIGNOFF_REPORTS)/eco/7_eco_drc.rpt || status=1; \
	$${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(BUILD)/layout/$(TOP).gds || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	exit $$status
