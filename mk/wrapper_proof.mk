# the gated SRAM wrappers of the power-recovered revision proved against their ungated
# forms in rtl/, with the macro models of sim/macros and the simulation model of the
# kit's clock gate in sim/cells. The wide-memory derivative adds its 256x256 wrapper,
# against the same wrapper with the macro on the free clock, and a bank of two such
# wrappers against a bank of four of the revision's 256x128 wrappers.

WRAPPER_PROOF_TASKS := sram_256x128 sram_256x64 sram_256x32 regfile_128x64
WRAPPER_PROOF_WRAPPERS := sram_256x128 sram_256x64 sram_256x32 regfile_128x64

# the wrappers that the derivative keeps from the revision
WIDE_SRAM_PROOF_TASKS := sram_256x64 sram_256x32 regfile_128x64

.PHONY: wrapper-proof wrapper-proof-fault

ifeq ($(BLOCK_POWER),low)
WRAPPER_PROOF_DIR := $(BUILD)/wrapper_proof

# the inputs of every task in one folder; a fault task takes a wrapper whose gate is
# enabled by write alone
$(WRAPPER_PROOF_DIR)/in/wrapper.sby: $(BUILD)/files.f $(wildcard tests/wrapper_proof/*) $(BENCH_MODELS) sim/cells/ICGx2_ASAP7_75t_L.sv mk/wrapper_proof.mk \
  $(WIDE_SRAM_SOURCES)
	rm -rf $(WRAPPER_PROOF_DIR)/in
	mkdir -p $(WRAPPER_PROOF_DIR)/in
	cp tests/wrapper_proof/*.sv $(filter sim/macros/%,$(BENCH_MODELS)) $(BUILD)/src/rtl/clock_gate.sv $(WRAPPER_PROOF_DIR)/in/
	cp sim/cells/ICGx2_ASAP7_75t_L.sv $(WRAPPER_PROOF_DIR)/in/icg_model.sv
	for wrapper in $(WRAPPER_PROOF_WRAPPERS); do \
	  cp $(BUILD)/src/rtl/$$wrapper.sv $(WRAPPER_PROOF_DIR)/in/; \
	  sed "s/^module $$wrapper /module $${wrapper}_ungated /" rtl/$$wrapper.sv > $(WRAPPER_PROOF_DIR)/in/ungated_$$wrapper.sv; \
	  grep -q "^module $${wrapper}_ungated " $(WRAPPER_PROOF_DIR)/in/ungated_$$wrapper.sv || { echo "wrapper-proof: no module $$wrapper in rtl/"; exit 1; }; \
	done
	sed -e 's/^module sram_256x128 /module sram_256x128_write_gate /' -e 's/^\(    \.enable *\)(enable),/\1(write),/' \
	  $(BUILD)/src/rtl/sram_256x128.sv > $(WRAPPER_PROOF_DIR)/in/write_gate_sram_256x128.sv
	test $$(grep -c -e '^module sram_256x128_write_gate ' -e '^    \.enable *(write),' $(WRAPPER_PROOF_DIR)/in/write_gate_sram_256x128.sv) -eq 2 \
	  || { echo "wrapper-proof: the fault edit matched nothing"; exit 1; }
	cp tests/wrapper_proof/wrapper.sby $@
ifeq ($(BLOCK_SRAM),wide)
	cp tests/wrapper_proof/wide_sram.sby rtl/wide_sram/sram_256x256.sv $(WRAPPER_PROOF_DIR)/in/
	sed -e 's/^module sram_256x256 /module sram_256x256_ungated /' -e 's/^\(    \.clk *\)(macro_clk),/\1(clk),/' \
	  rtl/wide_sram/sram_256x256.sv > $(WRAPPER_PROOF_DIR)/in/ungated_sram_256x256.sv
	test $$(grep -c -e '^module sram_256x256_ungated ' -e '^    \.clk *(clk),' $(WRAPPER_PROOF_DIR)/in/ungated_sram_256x256.sv) -eq 3 \
	  || { echo "wrapper-proof: the ungated 256x256 wrapper matched no macro clock"; exit 1; }
	sed -e 's/^module sram_256x256 /module sram_256x256_write_gate /' -e 's/^\(    \.enable *\)(enable),/\1(write),/' \
	  rtl/wide_sram/sram_256x256.sv > $(WRAPPER_PROOF_DIR)/in/write_gate_sram_256x256.sv
	test $$(grep -c -e '^module sram_256x256_write_gate ' -e '^    \.enable *(write),' $(WRAPPER_PROOF_DIR)/in/write_gate_sram_256x256.sv) -eq 2 \
	  || { echo "wrapper-proof: the 256x256 fault edit matched nothing"; exit 1; }
endif

# only the expected status passes, so a bounded or unknown result fails the target;
# $(1): tasks as configuration:task, $(2): the status that each must end with
define WRAPPER_PROOF_RUN
	@cd $(WRAPPER_PROOF_DIR)/in && failed=0; \
	 for entry in $(1); do \
	   task=$${entry#*:}; \
	   rm -rf ../$$task; \
	   sby -f $${entry%%:*}.sby -d ../$$task $$task > ../$$task.log 2>&1; \
	   status=$$(awk '{print $$1}' ../$$task/status 2>/dev/null); \
	   echo "wrapper-proof: $$task $${status:-ERROR}, expected $(2) ($$(grep -m1 -o 'Elapsed clock time.*' ../$$task.log))"; \
	   if test "$$status" != "$(2)"; then failed=1; grep -m5 -e 'failed assertion' -e 'ERROR' ../$$task.log; fi; \
	 done; \
	 exit $$failed
endef

ifeq ($(BLOCK_SRAM),wide)
wrapper-proof: $(WRAPPER_PROOF_DIR)/in/wrapper.sby
	$(call WRAPPER_PROOF_RUN,$(addprefix wide_sram:,sram_256x256 bank_256x256) $(addprefix wrapper:,$(WIDE_SRAM_PROOF_TASKS)),PASS)

# a 256x256 gate enabled by write alone, and a wide bank whose halves take each
# other's write data, must each give a counterexample
wrapper-proof-fault: $(WRAPPER_PROOF_DIR)/in/wrapper.sby
	$(call WRAPPER_PROOF_RUN,wide_sram:fault_256x256 wide_sram:fault_bank,FAIL)
else
wrapper-proof: $(WRAPPER_PROOF_DIR)/in/wrapper.sby
	$(call WRAPPER_PROOF_RUN,$(addprefix wrapper:,$(WRAPPER_PROOF_TASKS)),PASS)

# the gate enabled by write alone must give a counterexample
wrapper-proof-fault: $(WRAPPER_PROOF_DIR)/in/wrapper.sby
	$(call WRAPPER_PROOF_RUN,wrapper:fault,FAIL)
endif
else
wrapper-proof wrapper-proof-fault:
	$(MAKE) --no-print-directory $@ BLOCK_POWER=low
endif
