# the whole sign-off: synthesis and layout from a clean build, the timing ECO
# included, then every check

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory synth final eco layout
	python3 scripts/check_route.py --timing $(BUILD)/flow/reports/asap7/$(TOP)/eco/6_finish.rpt \
	  --drc $(BUILD)/flow/reports/asap7/$(TOP)/base/5_route_drc.rpt --drc $(BUILD)/flow/reports/asap7/$(TOP)/eco/7_eco_drc.rpt
	$${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(BUILD)/layout/$(TOP).gds
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/$(TOP)
