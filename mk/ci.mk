# continuous integration: function checks (with the patched bench of release 1.3
# on its patched RTL, at eight and at two lanes, at 1.5 GHz and in the power-recovered
# revision), the flow at full size as far as it goes for the 8-lane block, the two-lane
# derivative and the power-recovered revision, the own measurements of the 8-lane
# layout, the early sign-off on each placed layout, the floorplan checks, and the
# revision's drop-in check, read-data assertions, wrapper proofs and RTL comparison,
# and the equivalence of the 8-lane and the revision's routed netlists with their RTL.
# The speed grade's layout is left to make release-1500mhz, to keep the run under
# half an hour.

CI_OUT := $(BUILD)/ci

# the derivative's and the revision's flows run side by side, and so do the checks
# of the layouts after them, their logs in CI_OUT
CI_SIDE_THREADS := 6

.PHONY: ci ci-function ci-flow ci-early
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt
	-@$(MAKE) --no-print-directory ci-function && echo "function pass" >> $(CI_OUT)/results.txt || echo "function fail" >> $(CI_OUT)/results.txt
	-@$(MAKE) --no-print-directory ci-flow && echo "flow pass" >> $(CI_OUT)/results.txt || echo "flow fail" >> $(CI_OUT)/results.txt
	-@$(MAKE) --no-print-directory ci-flow BLOCK_LANES=2 THREADS=$(CI_SIDE_THREADS) > $(CI_OUT)/flow_2lane.log 2>&1 & lanes=$$!; \
	  $(MAKE) --no-print-directory ci-flow BLOCK_POWER=low THREADS=$(CI_SIDE_THREADS) > $(CI_OUT)/flow_low_power.log 2>&1 & revision=$$!; \
	  if wait $$lanes; then echo "flow 2lane pass"; else echo "flow 2lane fail"; fi >> $(CI_OUT)/results.txt; \
	  if wait $$revision; then echo "flow low_power pass"; else echo "flow low_power fail"; fi >> $(CI_OUT)/results.txt; \
	  tail -n 30 $(CI_OUT)/flow_2lane.log $(CI_OUT)/flow_low_power.log
	-@$(MAKE) --no-print-directory checks > $(CI_OUT)/checks.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory ci-early > $(CI_OUT)/early.log 2>&1 & early=$$!; \
	  $(MAKE) --no-print-directory ci-early BLOCK_LANES=2 > $(CI_OUT)/early_2lane.log 2>&1 & early_lanes=$$!; \
	  $(MAKE) --no-print-directory ci-early BLOCK_POWER=low > $(CI_OUT)/early_low_power.log 2>&1 & early_revision=$$!; \
	  $(MAKE) --no-print-directory dropin-check BLOCK_POWER=low > $(CI_OUT)/dropin.log 2>&1 & dropin=$$!; \
	  $(MAKE) --no-print-directory read-data-check wrapper-proof equiv-low-power-rtl > $(CI_OUT)/gated.log 2>&1 & gated=$$!; \
	  $(MAKE) --no-print-directory equiv > $(CI_OUT)/equiv.log 2>&1 & equiv=$$!; \
	  $(MAKE) --no-print-directory equiv BLOCK_POWER=low > $(CI_OUT)/equiv_low_power.log 2>&1 & equiv_revision=$$!; \
	  for job in "checks $$checks" "early $$early" "early 2lane $$early_lanes" "early low_power $$early_revision" \
	    "dropin low_power $$dropin" "gated macros low_power $$gated" "equivalence $$equiv" \
	    "equivalence low_power $$equiv_revision"; do \
	    if wait $${job##* }; then echo "$${job% *} pass"; else echo "$${job% *} fail"; fi >> $(CI_OUT)/results.txt; \
	  done; \
	  tail -n 15 $(CI_OUT)/checks.log $(CI_OUT)/early.log $(CI_OUT)/early_2lane.log $(CI_OUT)/early_low_power.log \
	    $(CI_OUT)/dropin.log $(CI_OUT)/gated.log $(CI_OUT)/equiv.log $(CI_OUT)/equiv_low_power.log
	@cat $(CI_OUT)/results.txt
	@passed=$$(grep -c ' pass$$' $(CI_OUT)/results.txt); failed=$$(grep -c ' fail$$' $(CI_OUT)/results.txt); \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function
	$(MAKE) --no-print-directory eco1-src
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench --out $(BUILD)/signoff-eco1-function
	$(MAKE) --no-print-directory 2lane-src
	signoff run signoff/$(TOP)_2lane.toml --only lock,design,bench --out $(BUILD)/signoff-2lane-function
	$(MAKE) --no-print-directory grade-src
	signoff run signoff/$(TOP)_1500mhz.toml --only lock,design,bench --out $(BUILD)/signoff-1500mhz-function
	$(MAKE) --no-print-directory low-power-src
	signoff run signoff/$(TOP)_low_power.toml --only lock,design,bench --out $(BUILD)/signoff-low-power-function

# the flow at full size through routing and the timing ECO, the floorplan and scan
# targets on the placed layout, and the router's violations and slack against the
# pending list
FLOW_REPORT_DIR = $(BUILD)/flow/reports/asap7/$(TOP)

ci-flow:
	$(MAKE) --no-print-directory synth place check-floorplan final eco layout
	python3 scripts/check_route.py --timing $(FLOW_REPORT_DIR)/eco/7_eco_slack.rpt \
	  --drc $(FLOW_REPORT_DIR)/base/5_route_drc.rpt --drc $(FLOW_REPORT_DIR)/eco/7_eco_drc.rpt
	$${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(BUILD)/layout/$(TOP).gds

PLACED_DEF := $(BUILD)/flow/results/asap7/$(TOP)/base/3_place.def

ci-early:
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early
