# ============================================================================
# mem_model.mk
# SRAM model check and self-test run (Poppy)
# ============================================================================

MEM_MODEL_DIR ?= build/mem_model
MEM_MODEL     := tb/models/sram_models.sv
MEM_MODEL_TB  := tests/mem_model/mem_model_tb.sv
MEM_KIT       := $(KIT)/sg13g2_sram/verilog
MEM_KIT_COPY  := $(MEM_MODEL_DIR)/kit/256x48.v $(MEM_MODEL_DIR)/kit/512x16.v $(MEM_MODEL_DIR)/kit/core.v

.PHONY: mem_model_check

# ============================================================================
# Runs
# ============================================================================

# Four states, the kit's models renamed to kit_* beside the own ones.
# Usage: $(call mem_model_run,MODEL,LOG)
define mem_model_run
	@printf '%s\n' +incdir+. $(1) $(MEM_KIT_COPY) $(MEM_MODEL_TB) > $(2:.log=.f)
	@echo "$(POPPY_VERSION): mem_model_tb on $(1), log $(2)"
	@start=$$(date +%s); status=0; \
	poppy sim -f $(2:.log=.f) --top mem_model_tb --seed $(SIM_SEED) -nospecify +define+FUNCTIONAL \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(2) 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(2); \
	tail -n 4 $(2)
endef

# A broken copy of the model must fail the check, and the edit must apply.
# Usage: $(call mem_model_broken,NAME,PERL_EDIT)
define mem_model_broken
	perl -0pe '$(2)' $(MEM_MODEL) > $(MEM_MODEL_DIR)/broken/$(1).sv
	@! cmp -s $(MEM_MODEL) $(MEM_MODEL_DIR)/broken/$(1).sv || { echo "FAIL: edit $(1) did not apply"; exit 1; }
	$(call mem_model_run,$(MEM_MODEL_DIR)/broken/$(1).sv,$(MEM_MODEL_DIR)/broken/$(1).log)
	$(call expect_fail,$(MEM_MODEL_DIR)/broken/$(1).log,^MEM MODEL FAIL)
endef

# ============================================================================
# Check
# ============================================================================

# Edits for the broken copies: the bit mask ignored, the test clock never
# selected, a write with read returning the old word, A_DOUT cleared
# between reads.
MEM_EDIT_MASK    = s/return \(old_word & ~bits\) \| \(new_data & bits\);/return new_data;/
MEM_EDIT_CLOCK   = s/\? A_BIST_CLK  : A_CLK/? A_CLK : A_CLK/
MEM_EDIT_THROUGH = s/data_out <= merged\(memory\[address\], data_in, mask\)/data_out <= memory[address]/
MEM_EDIT_HOLD    = s/data_out <= memory\[address\];/data_out <= memory[address];\n        else\n            data_out <= 0;/

mem_model_check:
	rm -rf $(MEM_MODEL_DIR) && mkdir -p $(MEM_MODEL_DIR)/kit $(MEM_MODEL_DIR)/broken
	for size in 256x48 512x16; do \
	    sed 's/\bRM_IHPSG13_1P_'$$size'_c2_bm_bist\b/kit_&/' \
	        $(MEM_KIT)/RM_IHPSG13_1P_$${size}_c2_bm_bist.v > $(MEM_MODEL_DIR)/kit/$$size.v; \
	done
	{ cat $(MEM_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; echo; } > $(MEM_MODEL_DIR)/kit/core.v
	$(call mem_model_run,$(MEM_MODEL),$(MEM_MODEL_DIR)/own.log)
	$(call expect_pass,$(MEM_MODEL_DIR)/own.log,MEM MODEL PASS)
	$(call mem_model_broken,no_mask,$(MEM_EDIT_MASK))
	$(call mem_model_broken,no_test_clock,$(MEM_EDIT_CLOCK))
	$(call mem_model_broken,old_word_through,$(MEM_EDIT_THROUGH))
	$(call mem_model_broken,output_cleared,$(MEM_EDIT_HOLD))

# ============================================================================
# Self-test run in four states
# ============================================================================

SELFTEST_DIR    ?= build/selftest_sim
SELFTEST_ARGS   := +test=selftest +seed=12 +period_ns=7.40
SELFTEST_BENCH  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
SELFTEST_CELLS  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SELFTEST_KIT    := $(MEM_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(MEM_KIT)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                   $(MEM_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: selftest_sim selftest_sim_faults

# The RTL and the bench files with the given SRAM models. A bench file
# includes the run from its own folder.
# Usage: $(call selftest_run,MODELS,BENCH,LOG)
define selftest_run
	@mkdir -p $(dir $(3))
	@printf '%s\n' +incdir+. +incdir+$(dir $(lastword $(2))) $(1) $(RTL_FILES) $(2) \
	    $(addprefix -v ,$(SELFTEST_CELLS)) > $(3:.log=.f)
	@echo "$(POPPY_VERSION): selftest run with $(1), log $(3)"
	@start=$$(date +%s); status=0; \
	poppy sim -f $(3:.log=.f) --top sfn_echo_tb --seed $(SIM_SEED) -nospecify +define+FUNCTIONAL \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(SELFTEST_ARGS) > $(3) 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(3); \
	grep -E '^(self-test|DONE|BENCH)' $(3) | tail -n 14
endef

selftest_sim:
	$(call selftest_run,$(MEM_MODEL),$(SELFTEST_BENCH),$(SELFTEST_DIR)/selftest.log)
	$(call expect_pass,$(SELFTEST_DIR)/selftest.log,BENCH PASS)

# A copy of the bench that expects the end of the test at another cycle
# must fail on the design.
# Usage: $(call selftest_shifted,NAME,CYCLES)
define selftest_shifted
	@mkdir -p $(SELFTEST_DIR)/faults/$(1)
	cp $(lastword $(SELFTEST_BENCH)) $(SELFTEST_DIR)/faults/$(1)/
	sed 's/MBIST_CYCLES = 138489/MBIST_CYCLES = $(2)/' $(dir $(lastword $(SELFTEST_BENCH)))selftest.svh \
	    > $(SELFTEST_DIR)/faults/$(1)/selftest.svh
	@! cmp -s tb/selftest.svh $(SELFTEST_DIR)/faults/$(1)/selftest.svh || { echo "FAIL: edit did not apply"; exit 1; }
	$(call selftest_run,$(MEM_MODEL),$(filter-out $(lastword $(SELFTEST_BENCH)),$(SELFTEST_BENCH)) \
	    $(SELFTEST_DIR)/faults/$(1)/$(notdir $(lastword $(SELFTEST_BENCH))),$(SELFTEST_DIR)/faults/$(1).log)
	$(call expect_fail,$(SELFTEST_DIR)/faults/$(1).log,^BENCH FAIL.*cycles after the start)
endef

# The run must fail with the kit's models, with models that never take a
# fault, and with the end of the test expected five cycles early or late.
selftest_sim_faults:
	@mkdir -p $(SELFTEST_DIR)/faults
	$(call selftest_run,$(SELFTEST_KIT),$(SELFTEST_BENCH),$(SELFTEST_DIR)/faults/kit_models.log)
	$(call expect_fail,$(SELFTEST_DIR)/faults/kit_models.log,^BENCH FAIL.*bench error: 0 SRAM fault models report)
	sed 's/targeted = fault_kind != FAULT_NONE/targeted = fault_kind == FAULT_NONE/' $(MEM_MODEL) \
	    > $(SELFTEST_DIR)/faults/deaf_models.sv
	@! cmp -s $(MEM_MODEL) $(SELFTEST_DIR)/faults/deaf_models.sv || { echo "FAIL: edit did not apply"; exit 1; }
	$(call selftest_run,$(SELFTEST_DIR)/faults/deaf_models.sv,$(SELFTEST_BENCH),$(SELFTEST_DIR)/faults/deaf_models.log)
	$(call expect_fail,$(SELFTEST_DIR)/faults/deaf_models.log,^BENCH FAIL.*MBIST reads 0002)
	$(call selftest_shifted,late,138484)
	$(call selftest_shifted,early,138494)
