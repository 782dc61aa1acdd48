# continuous integration: function checks (at eight and at two lanes, at 1.5 GHz, in
# the power-recovered revision and in its wide-memory derivative), the flow at full size as far as it
# goes for the 8-lane block, the two-lane derivative and the wide-memory derivative,
# the own measurements of the 8-lane layout, the early sign-off on each placed
# layout, the floorplan checks, the wide-memory derivative's drop-in check, the
# read-data assertions, wrapper proofs and RTL comparisons of both gated levels, and
# the equivalence of the 8-lane and the wide-memory derivative's routed netlists with
# their RTL. The layouts of the speed grade and of the power-recovered revision are
# left to make release-1500mhz and make release-low-power, to keep the run under
# half an hour.

CI_OUT := $(BUILD)/ci

# the two derivatives' flows run side by side, and so do the checks
# of the layouts after them, their logs in CI_OUT
CI_SIDE_THREADS := 6

.PHONY: ci ci-function ci-flow ci-early route-check-fault
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt
	-@$(MAKE) --no-print-directory ci-function && echo "function pass" >> $(CI_OUT)/results.txt || echo "function fail" >> $(CI_OUT)/results.txt
	-@$(MAKE) --no-print-directory ci-flow && echo "flow pass" >> $(CI_OUT)/results.txt || echo "flow fail" >> $(CI_OUT)/results.txt
	-@$(MAKE) --no-print-directory ci-flow BLOCK_LANES=2 THREADS=$(CI_SIDE_THREADS) > $(CI_OUT)/flow_2lane.log 2>&1 & lanes=$$!; \
	  $(MAKE) --no-print-directory ci-flow $(WIDE_SRAM_LEVEL) THREADS=$(CI_SIDE_THREADS) > $(CI_OUT)/flow_wide_sram.log 2>&1 & wide=$$!; \
	  if wait $$lanes; then echo "flow 2lane pass"; else echo "flow 2lane fail"; fi >> $(CI_OUT)/results.txt; \
	  if wait $$wide; then echo "flow wide_sram pass"; else echo "flow wide_sram fail"; fi >> $(CI_OUT)/results.txt; \
	  tail -n 30 $(CI_OUT)/flow_2lane.log $(CI_OUT)/flow_wide_sram.log
	-@$(MAKE) --no-print-directory checks > $(CI_OUT)/checks.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory ci-early > $(CI_OUT)/early.log 2>&1 & early=$$!; \
	  $(MAKE) --no-print-directory ci-early BLOCK_LANES=2 > $(CI_OUT)/early_2lane.log 2>&1 & early_lanes=$$!; \
	  $(MAKE) --no-print-directory ci-early $(WIDE_SRAM_LEVEL) > $(CI_OUT)/early_wide_sram.log 2>&1 & early_wide=$$!; \
	  $(MAKE) --no-print-directory dropin-check $(WIDE_SRAM_LEVEL) > $(CI_OUT)/dropin.log 2>&1 & dropin=$$!; \
	  { $(MAKE) --no-print-directory read-data-check wrapper-proof equiv-low-power-rtl \
	    && $(MAKE) --no-print-directory read-data-check wrapper-proof equiv-wide-sram-rtl $(WIDE_SRAM_LEVEL); } \
	    > $(CI_OUT)/gated.log 2>&1 & gated=$$!; \
	  $(MAKE) --no-print-directory equiv > $(CI_OUT)/equiv.log 2>&1 & equiv=$$!; \
	  $(MAKE) --no-print-directory equiv $(WIDE_SRAM_LEVEL) > $(CI_OUT)/equiv_wide_sram.log 2>&1 & equiv_wide=$$!; \
	  for job in "checks $$checks" "early $$early" "early 2lane $$early_lanes" "early wide_sram $$early_wide" \
	    "dropin wide_sram $$dropin" "gated macros $$gated" "equivalence $$equiv" \
	    "equivalence wide_sram $$equiv_wide"; do \
	    if wait $${job##* }; then echo "$${job% *} pass"; else echo "$${job% *} fail"; fi >> $(CI_OUT)/results.txt; \
	  done; \
	  tail -n 15 $(CI_OUT)/checks.log $(CI_OUT)/early.log $(CI_OUT)/early_2lane.log $(CI_OUT)/early_wide_sram.log \
	    $(CI_OUT)/dropin.log $(CI_OUT)/gated.log $(CI_OUT)/equiv.log $(CI_OUT)/equiv_wide_sram.log
	@cat $(CI_OUT)/results.txt
	@passed=$$(grep -c ' pass$$' $(CI_OUT)/results.txt); failed=$$(grep -c ' fail$$' $(CI_OUT)/results.txt); \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-function:
	$(MAKE) --no-print-directory route-check-fault
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function
	$(MAKE) --no-print-directory 2lane-src
	signoff run signoff/$(TOP)_2lane.toml --only lock,design,bench --out $(BUILD)/signoff-2lane-function
	$(MAKE) --no-print-directory grade-src
	signoff run signoff/$(TOP)_1500mhz.toml --only lock,design,bench --out $(BUILD)/signoff-1500mhz-function
	$(MAKE) --no-print-directory low-power-src
	signoff run signoff/$(TOP)_low_power.toml --only lock,design,bench --out $(BUILD)/signoff-low-power-function
	$(MAKE) --no-print-directory wide-sram-src
	signoff run signoff/$(TOP)_wide_sram.toml --only lock,design,bench --out $(BUILD)/signoff-wide-sram-function

# the flow at full size through routing and the timing ECO, the floorplan and scan
# targets on the placed layout, and the router's violations and slack against the
# pending list
FLOW_REPORT_DIR = $(BUILD)/flow/reports/asap7/$(TOP)

ci-flow:
	$(MAKE) --no-print-directory synth place check-floorplan final eco layout
	python3 scripts/check_route.py --timing $(FLOW_REPORT_DIR)/eco/7_eco_slack.rpt \
	  --drc $(FLOW_REPORT_DIR)/base/5_route_drc.rpt --drc $(FLOW_REPORT_DIR)/eco/7_eco_drc.rpt
	$${PYTHON_EXE:-python3} scripts/check_gds_layers.py $(BUILD)/layout/$(TOP).gds

# the route check on a report whose hold slack is negative must fail on hold
ROUTE_CHECK_CASE := tests/cases/route_check

route-check-fault:
	@mkdir -p $(CI_OUT)
	@python3 scripts/check_route.py --timing $(ROUTE_CHECK_CASE)/hold_miss.rpt --drc $(ROUTE_CHECK_CASE)/clean_drc.rpt \
	  --pending /dev/null > $(CI_OUT)/route_check_fault.txt; status=$$?; cat $(CI_OUT)/route_check_fault.txt; \
	  test $$status -eq 1 && grep -q '^fail hold:' $(CI_OUT)/route_check_fault.txt \
	  || { echo "route-check-fault: the check passed a negative hold slack"; exit 1; }

PLACED_DEF := $(BUILD)/flow/results/asap7/$(TOP)/base/3_place.def

ci-early:
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early
