# the whole sign-off: synthesis and layout from a clean build, the timing ECO
# included, then the own measurements of the layout and every check of the command;
# then the two-lane derivative, the 1.5 GHz speed grade, the power-recovered revision
# and its wide-memory derivative by the same steps as the 8-lane block.
# Each runs whatever the others gave, and any failure fails the target.

SIGNOFF_REPORTS = $(BUILD)/flow/reports/asap7/$(TOP)

.PHONY: signoff signoff-base signoff-2lane signoff-1500mhz signoff-low-power signoff-wide-sram
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-2lane || status=1; \
	$(MAKE) --no-print-directory signoff-1500mhz || status=1; \
	$(MAKE) --no-print-directory signoff-low-power || status=1; \
	$(MAKE) --no-print-directory signoff-wide-sram || status=1; \
	exit $$status

signoff-base:
	$(MAKE) --no-print-directory synth final eco layout
	@status=0; \
	python3 scripts/check_route.py --timing $(SIGNOFF_REPORTS)/eco/7_eco_slack.rpt \
	  --drc $(SIGNOFF_REPORTS)/base/5_route_drc.rpt --drc $(SIGNOFF_REPORTS)/eco/7_eco_drc.rpt || status=1; \
	$${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(BUILD)/layout/$(TOP).gds || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	exit $$status

signoff-2lane:
	$(MAKE) --no-print-directory signoff-base BLOCK_LANES=2

signoff-1500mhz:
	$(MAKE) --no-print-directory signoff-base BLOCK_MHZ=1500

signoff-low-power:
	$(MAKE) --no-print-directory signoff-base BLOCK_POWER=low

signoff-wide-sram:
	$(MAKE) --no-print-directory signoff-base $(WIDE_SRAM_LEVEL)
