# testbench in Verilator; RUN names a run as sign-off does (test=backpressure,seed=1)

BENCH_DIR ?= $(BUILD)/bench
BENCH_RTL ?= -f rtl/files.f
BENCH_TOP := lazulite_edm_tb
BENCH_PERIOD_NS ?= 0.7407
BENCH_JOBS ?= 4

BENCH_MODELS := $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv)
BENCH_SOURCES := tb/lazulite_bench_if.sv model/lazulite_model_pkg.sv tb/lazulite_bench_pkg.sv tb/lazulite_software.sv \
  tb/router_source.sv tb/axi_memory.sv tb/link_controller.sv tb/release_sink.sv tb/register_master.sv \
  tb/lazulite_edm_tb.sv

BENCH_RUNS := test=workload test=back_to_back test=backpressure,seed=1 test=sizes test=collisions \
  test=errors test=registers test=core_reset test=cfg_reset test=both_resets,seed=2 test=random,seed=3 \
  test=random,seed=4

BENCH_BIN := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -O1 --build-jobs $(BENCH_JOBS)

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_MODELS) $(wildcard rtl/*.sv) $(wildcard rtl/files.f) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || \
	  { grep -m5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# both_resets starts from a random state where the simulator allows it
bench-one: $(BENCH_BIN)
	@test -n "$(RUN)" || { echo "give RUN=, one of: $(BENCH_RUNS)"; exit 2; }
	@log="$(BENCH_DIR)/run.$(RUN).log"; \
	 args="+$$(echo '$(RUN)' | sed 's/,/ +/g')"; \
	 case "$(RUN)" in *both_resets*) start="+verilator+rand+reset+2";; *) start="";; esac; \
	 begin=$$(date +%s.%N); \
	 $(BENCH_BIN) +verilator+seed+1 $$start $$args +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1; \
	 code=$$?; \
	 seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	 last=$$(sed -e '/^- .*Verilog \$$finish/,$$d' -e '/^- S i m u l a t i o n/,$$d' "$$log" | \
	         grep -v -e '^FIGURE ' -e '^[[:space:]]*$$' | tail -n 1); \
	 if [ $$code -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$$log" || [ "$$last" != "BENCH PASS" ]; then \
	   printf 'FAIL %-32s %6.2f s  %s\n' "$(RUN)" "$$seconds" "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' "$$log")"; exit 1; \
	 else \
	   printf 'PASS %-32s %6.2f s  %s\n' "$(RUN)" "$$seconds" "$$(grep '^FIGURE' "$$log" | tr '\n' ' ')"; \
	 fi

bench: $(BENCH_BIN)
	@printf '%s\n' $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I{} $(MAKE) --no-print-directory bench-one RUN={} \
	  > $(BENCH_DIR)/summary.txt; status=$$?; sort -k2 $(BENCH_DIR)/summary.txt; \
	 awk '/^- Verilator: cpu/ {sum += $$4} END {printf "total cpu %.1f s over the runs\n", sum}' $(BENCH_DIR)/run.*.log; \
	 exit $$status
