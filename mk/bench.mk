# testbench in Verilator; RUN names a run as sign-off does (test=backpressure,seed=1)

BENCH_DIR ?= $(BUILD)/bench
BENCH_RTL ?= -f rtl/files.f
BENCH_TOP := lazulite_edm_tb
BENCH_PERIOD_NS ?= $(CORE_PERIOD_NS)
BENCH_JOBS ?= 4

# plusargs of every run, ahead of the period
BENCH_PLUSARGS ?=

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

# The bench must not override the design's parameters and -G reaches only the bench top, so a build at
# BENCH_LANES compiles a copy of the design top whose NUM_LANES default is that count.
ifneq ($(BENCH_LANES),)
BENCH_RTL := -f $(BENCH_DIR)/rtl.f
BENCH_FLAGS += -GNUM_LANES=$(BENCH_LANES)
BENCH_GENERATED := $(BENCH_DIR)/rtl.f $(BENCH_DIR)/lazulite_edm.sv
endif

.PHONY: bench bench-one bench-build bench-lanes bench-lanes-one

bench-build: $(BENCH_BIN)

# Edits of generated copies fail when they match nothing. $(1): file, edited in place and removed on a
# miss, $(2): sed script, $(3): pattern of the edited line, which must then stand exactly once.
define EDIT_ONCE
	@sed -i '$(2)' $(1)
	@test $$(grep -c '$(3)' $(1)) -eq 1 || { echo "$(1): no line matches '$(3)' after the edit"; rm -f $(1); exit 1; }
endef

# $(1): file, $(2): lane count
SET_NUM_LANES = $(call EDIT_ONCE,$(1),s/^\(  parameter int NUM_LANES = \)[0-9]*/\1$(2)/,^  parameter int NUM_LANES = $(2)[^0-9]*$$)

$(BENCH_DIR)/lazulite_edm.sv: rtl/lazulite_edm.sv mk/bench.mk
	@mkdir -p $(@D)
	@cp $< $@
	$(call SET_NUM_LANES,$@,$(BENCH_LANES))

$(BENCH_DIR)/rtl.f: rtl/files.f mk/bench.mk
	@mkdir -p $(@D)
	@cp $< $@
	$(call EDIT_ONCE,$@,s|^rtl/lazulite_edm\.sv$$|$(BENCH_DIR)/lazulite_edm.sv|,^$(BENCH_DIR)/lazulite_edm\.sv$$)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_MODELS) $(wildcard rtl/*.sv) $(wildcard rtl/files.f) $(BENCH_GENERATED) mk/bench.mk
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
	 $(BENCH_BIN) +verilator+seed+1 $$start $$args $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1; \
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

# the runs at other lane counts, each count in its own build
BENCH_LANE_DIR ?= $(BUILD)/bench-lanes
BENCH_LANE_COUNTS ?= 2 3 5 8
BENCH_LANE_RUNS ?= $(BENCH_RUNS)
BENCH_LATENCY_BOUND := 280

# figure checks on one run log
BENCH_LANE_CHECK := \
  /^FIGURE / { \
    if (NF == 3 && $$3 ~ /^[0-9]+$$/) { value[$$2] = $$3; figures = figures " " $$2 " " $$3 } \
    else problems = problems " unparsed line [" $$0 "]"; \
  } \
  /BENCH FAIL/ && failure == "" { failure = $$0 } \
  END { \
    phases = int((8 + lanes - 1) / lanes); \
    rate = int(1000 / phases); \
    if (!passed) problems = problems " " (failure != "" ? failure : "no BENCH PASS, exit or log broken"); \
    if (!("cycles" in value)) problems = problems " no FIGURE cycles"; \
    if (run ~ /test=workload/) { \
      if (!("count_tokens_per_kcycle" in value)) problems = problems " no FIGURE count_tokens_per_kcycle"; \
      if (!("first_address_latency_cycles" in value)) problems = problems " no FIGURE first_address_latency_cycles"; \
    } \
    if (("count_tokens_per_kcycle" in value) && value["count_tokens_per_kcycle"] + 0 < rate) \
      problems = problems " count_tokens_per_kcycle below " rate; \
    if (("first_address_latency_cycles" in value) && value["first_address_latency_cycles"] + 0 > bound) \
      problems = problems " first_address_latency_cycles above " bound; \
    printf "%s lanes=%d %-24s%s%s\n", problems == "" ? "PASS" : "FAIL", lanes, run, figures, \
      problems == "" ? "" : " ->" problems; \
    exit (problems != ""); \
  }

bench-lanes-one:
	@test -n "$(LANES)" -a -n "$(RUN)" || { echo "give LANES= and RUN="; exit 2; }
	@dir=$(BENCH_LANE_DIR)/$(LANES); \
	 $(MAKE) --no-print-directory bench-one BENCH_DIR=$$dir BENCH_LANES=$(LANES) RUN=$(RUN) > /dev/null 2>&1; \
	 passed=$$(( $$? == 0 )); \
	 log=$$dir/run.$(RUN).log; \
	 test -f $$log || { echo "FAIL lanes=$(LANES) $(RUN) -> no log"; exit 1; }; \
	 awk -v lanes=$(LANES) -v run='$(RUN)' -v passed=$$passed -v bound=$(BENCH_LATENCY_BOUND) \
	   '$(BENCH_LANE_CHECK)' $$log

# The builds take the jobs one at a time, and the runs of every count then share them. A run that
# leaves no verdict line, such as one whose check broke, fails the target.
bench-lanes:
	@mkdir -p $(BENCH_LANE_DIR); \
	 rm -f $(addprefix $(BENCH_LANE_DIR)/,summary.txt queue.txt stderr.txt); \
	 begin=$$(date +%s); \
	 status=0; \
	 expected=0; \
	 for lanes in $(BENCH_LANE_COUNTS); do \
	   if $(MAKE) --no-print-directory bench-build BENCH_DIR=$(BENCH_LANE_DIR)/$$lanes BENCH_LANES=$$lanes \
	        > $(BENCH_LANE_DIR)/build.$$lanes.txt 2>&1; then \
	     for run in $(BENCH_LANE_RUNS); do echo "LANES=$$lanes RUN=$$run"; done >> $(BENCH_LANE_DIR)/queue.txt; \
	   else \
	     printf 'FAIL lanes=%d build -> %s\n' $$lanes \
	       "$$(grep -m1 -v -e '^verilator ' -e '^  ' -e '^make' $(BENCH_LANE_DIR)/build.$$lanes.txt)" \
	       >> $(BENCH_LANE_DIR)/summary.txt; \
	     expected=$$(( expected + 1 )); \
	     status=1; \
	   fi; \
	 done; \
	 if [ -s $(BENCH_LANE_DIR)/queue.txt ]; then \
	   expected=$$(( expected + $$(wc -l < $(BENCH_LANE_DIR)/queue.txt) )); \
	   xargs -P $(BENCH_JOBS) -L 1 $(MAKE) --no-print-directory bench-lanes-one < $(BENCH_LANE_DIR)/queue.txt \
	     >> $(BENCH_LANE_DIR)/summary.txt 2> $(BENCH_LANE_DIR)/stderr.txt || status=1; \
	 fi; \
	 sort -k2,2 -k3,3 $(BENCH_LANE_DIR)/summary.txt; \
	 grep -v 'bench-lanes-one\] Error' $(BENCH_LANE_DIR)/stderr.txt 2> /dev/null; \
	 passed=$$(grep -c '^PASS' $(BENCH_LANE_DIR)/summary.txt); \
	 failed=$$(grep -c '^FAIL' $(BENCH_LANE_DIR)/summary.txt); \
	 if [ $$(( passed + failed )) -ne $$expected ]; then \
	   echo "bench-lanes: $$(( expected - passed - failed )) of $$expected runs gave no verdict"; \
	   status=1; \
	 fi; \
	 echo "bench-lanes: $$passed passed, $$failed failed in $$(( $$(date +%s) - begin )) s"; \
	 exit $$status
