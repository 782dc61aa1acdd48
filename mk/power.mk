# where the power goes: sign-off's power report split by macro group and unit, and each
# macro's enable duty in the workload from the bench with duty monitors bound to the wrappers
#   make power-split POWER_REPORT=DIR     make enable-duty

POWER_REPORT ?= $(BUILD)/signoff/$(TOP)
POWER_LIMITS ?= signoff/$(TOP).limits.toml
POWER_LIB_DIR ?= $(PLATFORM_OUT)/lib/NLDM
POWER_OUT ?= $(BUILD)/power

DUTY_DIR ?= $(BUILD)/duty
DUTY_RUN ?= test=workload
DUTY_SOURCES := sim/duty/macro_duty.sv
DUTY_BIN := $(DUTY_DIR)/obj/$(BENCH_TOP)
DUTY_TABLE := $(DUTY_DIR)/duty.tsv

.PHONY: power-split enable-duty

# the monitors ride on the bench's own build, in a folder of their own
$(DUTY_BIN): $(BENCH_SOURCES) $(BENCH_MODELS) $(DUTY_SOURCES) $(wildcard rtl/*.sv) $(wildcard rtl/files.f) \
  $(BENCH_GENERATED) mk/bench.mk mk/power.mk
	@mkdir -p $(DUTY_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(DUTY_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(DUTY_SOURCES) > $(DUTY_DIR)/build.log 2>&1 || \
	  { grep -m5 '%Error' $(DUTY_DIR)/build.log; exit 1; }

enable-duty: $(DUTY_BIN)
	@args="+$$(echo '$(DUTY_RUN)' | sed 's/,/ +/g')"; \
	 $(DUTY_BIN) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD_NS) > $(DUTY_DIR)/run.log 2>&1 || \
	   { tail -n 5 $(DUTY_DIR)/run.log; exit 1; }
	@set -o pipefail; python3 scripts/enable_duty.py $(DUTY_DIR)/run.log --tsv $(DUTY_TABLE) | tee $(DUTY_DIR)/duty.rpt

power-split:
	@mkdir -p $(POWER_OUT)
	@set -o pipefail; python3 scripts/power_split.py $(POWER_REPORT) --limits $(POWER_LIMITS) --lib-dir $(POWER_LIB_DIR) \
	  $(if $(wildcard $(DUTY_TABLE)),--duty $(DUTY_TABLE)) | tee $(POWER_OUT)/split.rpt
