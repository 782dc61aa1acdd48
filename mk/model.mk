# protocol models: each model must pass, and each variant must fail with its message

RUMUR ?= rumur
MODEL_SRC := model/murphi
MODEL_OUT := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_NAMES := lane_pipeline credit_return

# name, model, constant edit, expected failure
define MODEL_VARIANTS
lane_two_writes|lane_pipeline|s/^  HISTORY: 3;/  HISTORY: 1;/|read of a word written in the same cycle used as data
lane_plan_forwarding|lane_pipeline|s/^  HISTORY: 3;/  HISTORY: 0;/|count update lost
lane_slot_match|lane_pipeline|s/^  WORD_MATCH: true;/  WORD_MATCH: false;/|read of a word written in the same cycle used as data
credit_ring_bound_only|credit_return|s/^  RECORD_BOUND: true;/  RECORD_BOUND: false;/|row-record queue overflow
credit_start_full|credit_return|s/^  START_CREDITS: 0;/  START_CREDITS: 3;/|result flit
credit_broken_dropped|credit_return|s/^  BROKEN_ROW_WRITTEN: true;/  BROKEN_ROW_WRITTEN: false;/|deadlock
credit_no_passed_check|credit_return|s/^  PASSED_CHECK: true;/  PASSED_CHECK: false;/|scoreboard not clear when a batch starts
credit_no_generation|credit_return|s/^  GENERATION_CHECK: true;/  GENERATION_CHECK: false;/|a row of a released batch set an arrival bit
endef
export MODEL_VARIANTS

.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler found"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/results.txt

	@for name in $(MODEL_NAMES); do \
	  cp $(MODEL_SRC)/$$name.m $(MODEL_OUT)/$$name.m; \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log; status=$$?; \
	  explored=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_OUT)/$$name.log); \
	  if [ $$status -eq 124 ]; then \
	    result="fail: ran past $(MODEL_SECONDS) s"; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$$name.log; then \
	    result="fail: $$(grep -m1 -E 'failed|deadlock|not hit|error:' $(MODEL_OUT)/$$name.log)"; \
	  else \
	    result="pass: $$explored"; \
	  fi; \
	  echo "$$name $$result" | tee -a $(MODEL_OUT)/results.txt; \
	done

	@while IFS='|' read -r name base edit expect <&3; do \
	  sed -e "$$edit" $(MODEL_SRC)/$$base.m > $(MODEL_OUT)/$$name.m; \
	  if cmp -s $(MODEL_SRC)/$$base.m $(MODEL_OUT)/$$name.m; then \
	    echo "$$name fail: the edit did not apply" | tee -a $(MODEL_OUT)/results.txt; \
	    continue; \
	  fi; \
	  $(RUMUR) --threads 1 --deadlock-detection stuck --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q -i "$$expect" $(MODEL_OUT)/$$name.log; then \
	    result="pass: fails as expected, $$expect"; \
	  else \
	    result="fail: expected a failure with \"$$expect\""; \
	  fi; \
	  echo "$$name $$result" | tee -a $(MODEL_OUT)/results.txt; \
	done 3<<< "$$MODEL_VARIANTS"

	@passed=$$(grep -c ' pass:' $(MODEL_OUT)/results.txt); \
	failed=$$(grep -c ' fail:' $(MODEL_OUT)/results.txt); \
	echo "model: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
