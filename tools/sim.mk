# the testbench in poppy, four-state; runs and sources come from mk/bench.mk

SIM_BENCH_DIR ?= $(BUILD)/bench/poppy
SIM_THREADS ?= 1

.PHONY: sim-bench sim-bench-one

$(SIM_BENCH_DIR)/files.f: $(BENCH_SOURCES) $(BENCH_MODELS) $(wildcard rtl/files.f) tools/sim.mk
	@mkdir -p $(SIM_BENCH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $@

sim-bench-one: $(SIM_BENCH_DIR)/files.f
	@test -n "$(RUN)" || { echo "give RUN=, one of: $(BENCH_RUNS)"; exit 2; }
	@log="$(SIM_BENCH_DIR)/run.$(RUN).log"; \
	 args="+$$(echo '$(RUN)' | sed 's/,/ +/g')"; \
	 seed=$$(echo '$(RUN)' | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); seed=$${seed:-1}; \
	 case "$(RUN)" in *both_resets*) start="--two-state=random:$$seed --two-state-module lazulite_edm";; *) start="";; esac; \
	 poppy sim -f $(SIM_BENCH_DIR)/files.f --top $(BENCH_TOP) --threads $(SIM_THREADS) --seed $$seed $$start $$args \
	   +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1; \
	 code=$$?; \
	 last=$$(grep -v -e '^FIGURE ' -e '^[[:space:]]*$$' -e '^poppy: note' "$$log" | tail -n 1); \
	 if [ $$code -ne 0 ] || grep -q 'BENCH FAIL' "$$log" || [ "$$last" != "BENCH PASS" ]; then \
	   printf 'FAIL %-32s %s\n' "$(RUN)" "$$(grep -m1 -e 'BENCH FAIL' -e 'error' "$$log")"; exit 1; \
	 else \
	   printf 'PASS %-32s %s\n' "$(RUN)" "$$(grep '^FIGURE' "$$log" | tr '\n' ' ')"; \
	 fi

sim-bench: $(SIM_BENCH_DIR)/files.f
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I{} $(MAKE) --no-print-directory sim-bench-one RUN={} \
	  > $(SIM_BENCH_DIR)/summary.txt; status=$$?; sort -k2 $(SIM_BENCH_DIR)/summary.txt; exit $$status
