# the read data rule of the power-recovered revision: the bench of its copy with the
# assertions of tests/read_data bound to the SRAM wrappers and their users

READ_DATA_CHECK := tests/read_data/read_data_check.sv
READ_DATA_FAULT_PATCH := tests/read_data/late_read.patch
READ_DATA_FAULT_RUN ?= test=workload

.PHONY: read-data-check read-data-fault

ifeq ($(BLOCK_POWER),low)
READ_DATA_DIR := $(BUILD)/read_data

read-data-check: $(BUILD)/design.json $(BUILD)/files.f
	$(MAKE) --no-print-directory bench BENCH_DIR=$(READ_DATA_DIR)/bench BENCH_RTL="-f $(BUILD)/files.f" \
	  BENCH_SOURCES="$(addprefix $(BUILD)/src/,$(BENCH_SOURCES)) $(READ_DATA_CHECK)"

# A copy whose index buffer loads its row a cycle late must fail with the check's
# message; any other outcome, a pass included, fails the target.
read-data-fault: $(BUILD)/design.json $(BUILD)/files.f
	rm -rf $(READ_DATA_DIR)/fault
	mkdir -p $(READ_DATA_DIR)/fault
	cp -a $(BUILD)/src $(READ_DATA_DIR)/fault/src
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(READ_DATA_DIR)/fault/src < $(READ_DATA_FAULT_PATCH)
	sed 's,^$(BUILD)/src/,$(READ_DATA_DIR)/fault/src/,' $(BUILD)/files.f > $(READ_DATA_DIR)/fault/files.f
	@$(MAKE) --no-print-directory bench-one BENCH_DIR=$(READ_DATA_DIR)/fault/bench RUN=$(READ_DATA_FAULT_RUN) \
	  BENCH_RTL="-f $(READ_DATA_DIR)/fault/files.f" \
	  BENCH_SOURCES="$(addprefix $(READ_DATA_DIR)/fault/src/,$(BENCH_SOURCES)) $(READ_DATA_CHECK)"; \
	 log=$(READ_DATA_DIR)/fault/bench/run.$(READ_DATA_FAULT_RUN).log; \
	 if grep -m1 'read data taken without an enabled read' $$log; then \
	   echo "read-data-fault: the late copy fails the check, as it must"; \
	 else \
	   echo "read-data-fault: the late copy gave no read data error (see $$log)"; exit 1; \
	 fi
else
read-data-check read-data-fault:
	$(MAKE) --no-print-directory $@ BLOCK_POWER=low
endif
