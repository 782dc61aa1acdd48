# the read data rule of the power-recovered revision and of the wide-memory
# derivative: the bench of the copy with the assertions of tests/read_data bound to
# the SRAM wrappers and their users

READ_DATA_FAULT_PATCH := tests/read_data/late_read.patch
READ_DATA_FAULT_RUN ?= test=workload
READ_DATA_MESSAGE := read data taken without an enabled read

# the derivative's file is read first, because it names the top
ifeq ($(BLOCK_SRAM),wide)
READ_DATA_CHECK := tests/read_data/wide_sram.sv tests/read_data/read_data_check.sv
else
READ_DATA_CHECK := tests/read_data/read_data_check.sv tests/read_data/narrow_sram.sv
endif

.PHONY: read-data-check read-data-fault

ifeq ($(BLOCK_POWER),low)
READ_DATA_DIR := $(BUILD)/read_data

# A patched copy must fail with the check's message; any other outcome, a pass
# included, fails the target. The units of rtl/wide_sram are copied too, so that a
# patch can reach them. $(1): folder, $(2): patch, $(3): text after the message,
# $(4): what the copy does
define READ_DATA_FAULT
	rm -rf $(READ_DATA_DIR)/$(1)
	mkdir -p $(READ_DATA_DIR)/$(1)
	cp -a $(BUILD)/src $(READ_DATA_DIR)/$(1)/src
	$(if $(filter wide,$(BLOCK_SRAM)),cp -a rtl/wide_sram $(READ_DATA_DIR)/$(1)/src/rtl/wide_sram)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(READ_DATA_DIR)/$(1)/src < $(2)
	sed -e 's,^$(BUILD)/src/,$(READ_DATA_DIR)/$(1)/src/,' -e 's,^rtl/wide_sram/,$(READ_DATA_DIR)/$(1)/src/rtl/wide_sram/,' \
	  $(BUILD)/files.f > $(READ_DATA_DIR)/$(1)/files.f
	@$(MAKE) --no-print-directory bench-one BENCH_DIR=$(READ_DATA_DIR)/$(1)/bench RUN=$(READ_DATA_FAULT_RUN) \
	  BENCH_RTL="-f $(READ_DATA_DIR)/$(1)/files.f" \
	  BENCH_SOURCES="$(addprefix $(READ_DATA_DIR)/$(1)/src/,$(BENCH_SOURCES)) $(READ_DATA_CHECK)"; \
	 log=$(READ_DATA_DIR)/$(1)/bench/run.$(READ_DATA_FAULT_RUN).log; \
	 if grep -m1 '$(READ_DATA_MESSAGE)$(3)' $$log; then \
	   echo "read-data-fault: $(4) fails the check, as it must"; \
	 else \
	   echo "read-data-fault: $(4) gave no read data error (see $$log)"; exit 1; \
	 fi
endef

ifeq ($(BLOCK_SRAM),wide)
# every bound use must be reached in the runs, or its assertion proves nothing; the
# counts add up the runs and the instances of each unit
read-data-check: $(BUILD)/design.json $(BUILD)/files.f
	rm -f $(READ_DATA_DIR)/bench/run.*.log
	$(MAKE) --no-print-directory bench BENCH_DIR=$(READ_DATA_DIR)/bench BENCH_RTL="-f $(BUILD)/files.f" \
	  BENCH_SOURCES="$(addprefix $(BUILD)/src/,$(BENCH_SOURCES)) $(READ_DATA_CHECK)" BENCH_PLUSARGS=+read_data_uses
	@sed -n 's/.*USE ("\([^"]*\)").*/\1/p' $(READ_DATA_CHECK) > $(READ_DATA_DIR)/uses.txt
	@awk 'FNR == NR { expected[$$0] = 1; order[++count] = $$0; next } \
	   /^read data uses: [0-9]+ / { use = $$0; sub(/^read data uses: [0-9]+ /, "", use); \
	     if (!(use in expected)) { printf "read-data-check: unknown use [%s]\n", use; failed = 1 } \
	     total[use] += $$4; seen[use] = 1 } \
	   END { if (count == 0) { print "read-data-check: no uses bound"; failed = 1 } \
	     for (i = 1; i <= count; i++) { use = order[i]; \
	       printf "read data uses %10d  %s\n", total[use], use; \
	       if (!seen[use] || total[use] == 0) { printf "read-data-check: %s never reached\n", use; failed = 1 } } \
	     exit failed }' $(READ_DATA_DIR)/uses.txt $(READ_DATA_DIR)/bench/run.*.log > $(READ_DATA_DIR)/uses_reached.txt; \
	 status=$$?; cat $(READ_DATA_DIR)/uses_reached.txt; exit $$status

read-data-fault: $(BUILD)/design.json $(BUILD)/files.f
	$(call READ_DATA_FAULT,fault,$(READ_DATA_FAULT_PATCH),,the copy whose index buffer loads its row a cycle late)
	$(call READ_DATA_FAULT,fault_staging,tests/read_data/staging_unread.patch,.*: staging read,the copy whose staging banks read without enable)
	$(call READ_DATA_FAULT,fault_ring,tests/read_data/ring_unread.patch,.*: return ring read,the copy whose return ring reads without enable)
else
read-data-check: $(BUILD)/design.json $(BUILD)/files.f
	$(MAKE) --no-print-directory bench BENCH_DIR=$(READ_DATA_DIR)/bench BENCH_RTL="-f $(BUILD)/files.f" \
	  BENCH_SOURCES="$(addprefix $(BUILD)/src/,$(BENCH_SOURCES)) $(READ_DATA_CHECK)"

# a copy whose index buffer loads its row a cycle late
read-data-fault: $(BUILD)/design.json $(BUILD)/files.f
	$(call READ_DATA_FAULT,fault,$(READ_DATA_FAULT_PATCH),,the late copy)
endif
else
read-data-check read-data-fault:
	$(MAKE) --no-print-directory $@ BLOCK_POWER=low
endif
