# ============================================================================
# mutant_tests.mk
# Bench runs and proofs against the surviving mutants (Poppy, SBY)
# ============================================================================

MUTANT_DIR      := build/mutant_tests
MUTANT_PATCHES  := tests/mutants
MUTANT_BENCH    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
SILENT_BENCH    := tests/bench/silent_tb.sv
SILENT_TOP      := sfn_echo_silent_tb
MUTANT_PERIOD   := 7.40
MUTANT_SBY_TIME := 1200

# Each copy of the RTL holds every source that design.json names.
MUTANT_CELLS  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MUTANT_MODELS := $(MUTANT_CELLS) \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The selftest run refuses the kit's SRAM models, so it takes the
# testbench's own, and binds the test port check into the design.
MUTANT_SELFTEST_MODELS := tb/models/sram_models.sv
MUTANT_PORT_CHECK      := $(MUTANT_PATCHES)/bist_port_check.sv

.PHONY: mutant_tests mutant_runs mutant_proof

mutant_tests: mutant_runs mutant_proof
	@echo "mutant tests passed: every patch is caught and the design passes"

# ============================================================================
# RTL copies
# ============================================================================

# The unpatched copy is named clean. A patch that no longer applies stops
# the target.
$(MUTANT_DIR)/%/files.f: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	@if [ "$*" != clean ]; then patch -s -p1 -d $(@D) < $(MUTANT_PATCHES)/$*.patch; fi
	@printf '%s\n' $(addprefix $(@D)/,$(RTL_FILES)) $(MUTANT_BENCH) $(addprefix -v ,$(MUTANT_MODELS)) > $@

$(MUTANT_DIR)/%/selftest.f: $(MUTANT_DIR)/%/files.f
	@printf '%s\n' $(addprefix $(@D)/,$(RTL_FILES)) $(MUTANT_BENCH) $(MUTANT_SELFTEST_MODELS) $(MUTANT_PORT_CHECK) \
	    $(addprefix -v ,$(MUTANT_CELLS)) > $@

# The silent period's own bench on the same copy
$(MUTANT_DIR)/%/silent.f: $(MUTANT_DIR)/%/files.f
	@printf '%s\n' $(addprefix $(@D)/,$(RTL_FILES)) $(SILENT_BENCH) $(addprefix -v ,$(MUTANT_MODELS)) > $@

# ============================================================================
# Bench runs
# ============================================================================

# Four states with the kit's cell models and no specify blocks. LIST names
# the file list of the copy, files unless given.
# Usage: $(call mutant_run,COPY,TEST,SEED[,LIST])
define mutant_run
	@echo "$(POPPY_VERSION): +test=$(2) +seed=$(3) on $(1)"
	@start=$$(date +%s); status=0; \
	poppy sim -f $(MUTANT_DIR)/$(1)/$(or $(4),files).f --top $(or $(5),sfn_echo_tb) --seed 1 -nospecify +define+FUNCTIONAL \
	    +incdir+tb --timescale 1ns/1ps --threads 1 --build-threads 2 \
	    +test=$(2) +seed=$(3) +period_ns=$(MUTANT_PERIOD) > $(MUTANT_DIR)/$(1)/$(2).log 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(MUTANT_DIR)/$(1)/$(2).log
endef

# The clean copy must end with BENCH PASS and exit 0.
# Usage: $(call mutant_pass,TEST)
define mutant_pass
	@log=$(MUTANT_DIR)/clean/$(1).log; \
	grep -qx 'exit 0 after .*' $$log && [ "$$(grep -v '^- \|^exit ' $$log | tail -n 1)" = "BENCH PASS" ] \
	    || { echo "FAIL: the clean design fails +test=$(1), see $$log"; exit 1; }; \
	echo "clean design passes +test=$(1)"
endef

# A patch must be caught by the check it was written for, not by a crash
# or a compile error.
# Usage: $(call mutant_caught,COPY,TEST,PATTERN)
define mutant_caught
	@log=$(MUTANT_DIR)/$(1)/$(2).log; \
	! grep -qx 'exit 0 after .*' $$log && grep -q '$(3)' $$log \
	    || { echo "FAIL: $(1) went unseen by +test=$(2), see $$log"; exit 1; }; \
	echo "$(1) caught by +test=$(2): $$(grep -m1 '$(3)' $$log)"
endef

# The clean selftest run must also show that the port check saw whole
# tests.
mutant_runs: $(MUTANT_DIR)/clean/files.f \
             $(MUTANT_DIR)/clean/selftest.f \
             $(MUTANT_DIR)/17_bist_read_on_write/files.f \
             $(MUTANT_DIR)/17_bist_read_on_write/selftest.f \
             $(MUTANT_DIR)/22_core_reset_early/files.f \
             $(MUTANT_DIR)/26_corr_gate_reset_term/files.f \
             $(MUTANT_DIR)/94_work_taps_every_frame/files.f \
             $(MUTANT_DIR)/103_corr_busy_always/files.f \
             $(MUTANT_DIR)/clean/silent.f \
             $(MUTANT_DIR)/148_cancel_candidate_start/silent.f
	$(call mutant_run,clean,resets,3)
	$(call mutant_run,clean,ring_reset,11)
	$(call mutant_run,clean,long,8)
	$(call mutant_run,clean,image,6)
	$(call mutant_run,clean,selftest,12,selftest)
	$(call mutant_run,clean,silent,1,silent,$(SILENT_TOP))
	$(call mutant_pass,resets)
	$(call mutant_pass,ring_reset)
	$(call mutant_pass,long)
	$(call mutant_pass,image)
	$(call mutant_pass,selftest)
	$(call mutant_pass,silent)
	@grep -q '^test port check: [0-9]* reads and [0-9]* writes at every profile bank$$' $(MUTANT_DIR)/clean/selftest.log \
	    || { echo "FAIL: the test port check saw no whole test, see $(MUTANT_DIR)/clean/selftest.log"; exit 1; }
	@echo "clean design passes the test port check in $$(grep -c '^test port check:' $(MUTANT_DIR)/clean/selftest.log) whole tests:$$(grep -m1 '^test port check:' $(MUTANT_DIR)/clean/selftest.log | cut -d: -f2)"
	$(call mutant_run,22_core_reset_early,resets,3)
	$(call mutant_caught,22_core_reset_early,resets,^BENCH FAIL.*the core left reset early)
	$(call mutant_run,26_corr_gate_reset_term,image,6)
	$(call mutant_caught,26_corr_gate_reset_term,image,accumulate clock ran after accum_done)
	$(call mutant_run,94_work_taps_every_frame,long,8)
	$(call mutant_caught,94_work_taps_every_frame,long,^BENCH FAIL.*result word)
	$(call mutant_run,103_corr_busy_always,ring_reset,11)
	$(call mutant_caught,103_corr_busy_always,ring_reset,corr_busy rose without corr_start)
	$(call mutant_run,148_cancel_candidate_start,silent,1,silent,$(SILENT_TOP))
	$(call mutant_caught,148_cancel_candidate_start,silent,^BENCH FAIL.*silent period)
	$(call mutant_run,17_bist_read_on_write,selftest,12,selftest)
	$(call mutant_caught,17_bist_read_on_write,selftest,test port read enable outside a March read)

# ============================================================================
# Proof for the decoupling clip
# ============================================================================

# The clip below -(2^23 - 1) is proved redundant in two parts. The lane
# proof shows that a masked lane writes the same value with or without it,
# and its wrong claim, the same with the lane unmasked, must fail. The
# control proof shows that no unmasked write takes an operand loaded from
# the decoupling results.
CLIP_DIR   := $(MUTANT_DIR)/clip
CLIP_FILES := clip_lane.sv clip_lane.sby clip_control.svh clip_control.sby

# Usage: $(call sby_task,SBY,TASK,DONE)
define sby_task
	@cd $(CLIP_DIR) && status=0; \
	timeout $(MUTANT_SBY_TIME) sby -f $(1) $(2) > $(basename $(1))_$(2).log 2>&1 || status=$$?; \
	grep -q 'DONE ($(3),' $(basename $(1))_$(2).log \
	    || { echo "FAIL: $(1) $(2) did not end $(3) (exit $$status), see $(CLIP_DIR)/$(basename $(1))_$(2).log"; exit 1; }; \
	echo "$(1) $(2): $$(grep -m1 'DONE (' $(basename $(1))_$(2).log | sed 's/.*DONE/DONE/')"
endef

mutant_proof: $(MUTANT_DIR)/13_decouple_clip/files.f
	@rm -rf $(CLIP_DIR) && mkdir -p $(CLIP_DIR)
	@cp $(addprefix $(MUTANT_PATCHES)/,$(CLIP_FILES)) $(CLIP_DIR)/
	@cp rtl/cancel_decouple.v rtl/cancel_subtract.v rtl/cancel_multiply.v rtl/cancel_search.v $(CLIP_DIR)/
	@sed 's/^module cancel_decouple (/module cancel_decouple_m (/' \
	    $(MUTANT_DIR)/13_decouple_clip/rtl/cancel_decouple.v > $(CLIP_DIR)/cancel_decouple_m.v
	@sed 's/^endmodule$$/`include "clip_control.svh"\nendmodule/' rtl/cancel.v > $(CLIP_DIR)/cancel.v
	@grep -q 'module cancel_decouple_m (' $(CLIP_DIR)/cancel_decouple_m.v && grep -q 'clip_control.svh' $(CLIP_DIR)/cancel.v \
	    || { echo "FAIL: the proof copies of the RTL were not made"; exit 1; }
	$(call sby_task,clip_lane.sby,prove,PASS)
	$(call sby_task,clip_lane.sby,wrong,FAIL)
	$(call sby_task,clip_control.sby,prove,PASS)
