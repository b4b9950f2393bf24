# ============================================================================
# Makefile
# Build and check targets of sfn_echo
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := synth

TOP     := sfn_echo
THREADS ?= 4
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIGNOFF := signoff/$(TOP).toml

# RTL in the order of design.json, else every source in rtl/
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))
endif

# ============================================================================
# Content stamps
# ============================================================================

# The checkout is laid anew for every session while build/ is kept, so file
# dates say nothing. A stage depends on a stamp that holds the sums of its
# inputs and its settings, and the stamp is rewritten only when they change.
# Usage: $(call content_stamp,FILES,SETTINGS) in a rule that depends on FORCE.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(strip $(2))' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages
# ============================================================================

include tools/synth.mk
-include tools/layout.mk
include tools/sim.mk
-include tools/mem_model.mk
-include tools/mutant_tests.mk
include scripts/atpg/atpg.mk
include scripts/selftest_ir.mk
include scripts/antenna_strict.mk
-include tools/atpg.mk
-include tools/revb.mk
-include tools/handoff.mk
-include tools/eq_routed.mk

# names that the layout rules give
PLACE_TARGET     ?=
PLACED_DEF       ?=
PLACED_NETLIST   ?=
FLOORPLAN_CHECK  ?=

# ============================================================================
# Lint
# ============================================================================

LINT_DIR    := build/lint
LINT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: lint
# Kit models are copied with a final newline, which one of them lacks and
# without which the waiver below does not reach its warnings.
lint:
	rm -rf $(LINT_DIR) && mkdir -p $(LINT_DIR)/kit
	for model in $(LINT_MODELS); do { cat $$model; echo; } > $(LINT_DIR)/kit/$$(basename $$model); done
	printf '`verilator_config\nlint_off -file "*$(LINT_DIR)/kit/*"\n' > $(LINT_DIR)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(TOP) \
	    $(LINT_DIR)/kit.vlt rtl/lint.vlt $(RTL_FILES) $(addprefix -v $(LINT_DIR)/kit/,$(notdir $(LINT_MODELS)))

# ============================================================================
# Reset reach
# ============================================================================

# Flops that each reset port reaches without a synchronizer, in functional
# mode. Only the other domain's synchronizer may take a reset port as data.
RESET_REACH_NETLIST ?= $(SYNTH_NETLIST)
RESET_REACH_OUT     ?= build/reset_reach.txt

.PHONY: reset_reach
reset_reach:
	python3 scripts/reset_reach.py $(RESET_REACH_NETLIST) ring_rst_n:ring_clk rst_n:clk \
	    --case test_mode=0 --case scan_en=0 \
	    --first-stage u_ring_bridge.u_ring_reset_core.meta \
	    --first-stage u_ring_bridge.u_core_reset_ring.meta \
	    -o $(RESET_REACH_OUT)

# ============================================================================
# Spare map
# ============================================================================

# Spare cells that revision B used, the nets that it rerouted and what each
# cluster has left, from both revisions' DEF.
SPARE_MAP ?= build/revb/spare_map.txt

.PHONY: spare_map
spare_map:
	python3 scripts/spare_map.py --before build/revb/reva/6_final.def --after build/revb/6_final.def \
	    --used build/revb/spares_used.tsv -o $(SPARE_MAP)

# ============================================================================
# Timing exceptions
# ============================================================================

# Endpoints and clocks that each exception covers, in both modes.
EXCEPTIONS_DIR     := build/exceptions
EXCEPTIONS_NETLIST ?= build/layout/6_final.v

.PHONY: exceptions
exceptions:
	mkdir -p $(EXCEPTIONS_DIR)
	for mode in func shift; do \
	    SDC=constraints/$$mode.sdc NETLIST=$(EXCEPTIONS_NETLIST) REPORT=$(EXCEPTIONS_DIR)/$$mode.txt \
	        sta -no_init -no_splash -threads 2 -exit scripts/exception_endpoints.tcl > $(EXCEPTIONS_DIR)/$$mode.log || exit 1; \
	done
	{ cat $(EXCEPTIONS_DIR)/func.txt; echo; cat $(EXCEPTIONS_DIR)/shift.txt; } > $(EXCEPTIONS_DIR)/exceptions.txt

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: model-check
# The committed cases must be exactly what the generator writes.
model-check:
	python3 model/test_model.py
	rm -rf build/cases && mkdir -p build/cases
	OMP_NUM_THREADS=1 python3 tests/cases/generate.py --output build/cases
	diff -r -q tests/cases build/cases -x generate.py -x '__pycache__' -x README.rst -x gds -x atpg -x current_density -x floorplan_limit

.PHONY: ci
ci: model-check
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function
	$(MAKE) mem_model_check atpg_case transition_case
	$(MAKE) synth
	@test -n "$(PLACE_TARGET)" || { echo "ci: tools/layout.mk names no PLACE_TARGET"; exit 1; }
	$(MAKE) $(PLACE_TARGET)
	$(MAKE) eq-place
	@test -n "$(PLACED_DEF)" || { echo "ci: tools/layout.mk names no PLACED_DEF"; exit 1; }
	signoff run $(SIGNOFF) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/ci_early
	@test -n "$(FLOORPLAN_CHECK)" || { echo "ci: tools/layout.mk names no FLOORPLAN_CHECK"; exit 1; }
	$(FLOORPLAN_CHECK)

# ============================================================================
# Sign-off
# ============================================================================

# Every level from the committed files to GDS, revision B included, the
# project's own checks, and the sign-off command's release run on each
# revision. Outside CI.
.PHONY: signoff
signoff:
	$(MAKE) synth
	$(MAKE) final gds handoff_reva
	$(MAKE) check_floorplan
	$(MAKE) scan_sim xprop_sim reset_reach eq-routed bench_851_reva
	$(MAKE) reset_reach RESET_REACH_NETLIST=$(LAYOUT_DIR)/6_final.v RESET_REACH_OUT=build/reset_reach_final.txt
	$(MAKE) patterns_reva
	signoff run $(SIGNOFF) --release -j $(THREADS)
	$(MAKE) clock_report exceptions
	$(MAKE) revb_rtl revb_synth revb_layout revb_gds revb_scan revb_xprop revb_eq spare_map bench_851_revb silent_netlists
	$(MAKE) handoff_revb patterns_revb
	signoff run signoff/$(TOP)_revb.toml --release -j $(THREADS)
	$(MAKE) atpg_target

# ============================================================================
# Production test
# ============================================================================

# Scan patterns of one revision from its routed netlist, simulated through the
# real chains on that netlist, checked with planted faults, and written beside
# the hand-off views. A coverage below the target is left to atpg_target, so
# that the sign-off runs still judge the rest.
ATPG_NETLIST_reva := $(LAYOUT_DIR)/6_final.v
ATPG_NETLIST_revb := build/revb/6_final.v
MEMORY_RTL_reva    = $(RTL_FILES)
MEMORY_RTL_revb    = $(REVB_RTL)
MEMORY_REVISION_reva := A
MEMORY_REVISION_revb := B

.PHONY: patterns_reva patterns_revb atpg_target
patterns_reva patterns_revb: patterns_%:
	rm -f build/atpg/$*/$(TOP).stil build/atpg/$*/memory_test.txt
	$(MAKE) memory_pins memory_pins_faults NETLIST=$(ATPG_NETLIST_$*) OUT=build/atpg/$* \
	    MEMORY_RTL="$(MEMORY_RTL_$*)" MEMORY_REVISION=$(MEMORY_REVISION_$*)
	$(MAKE) atpg NETLIST=$(ATPG_NETLIST_$*) OUT=build/atpg/$* MEMORY_TEST=build/atpg/$*/memory_test.txt \
	    || test -f build/atpg/$*/$(TOP).stil
	$(MAKE) atpg_sim atpg_check atpg_check_proof NETLIST=$(ATPG_NETLIST_$*) OUT=build/atpg/$*
	mkdir -p build/handoff/$*
	cp build/atpg/$*/$(TOP).stil build/handoff/$*/
	cp build/atpg/$*/report.txt build/handoff/$*/$(TOP)_patterns.txt

# Both revisions' test coverage against the target
atpg_target:
	@status=0; \
	for revision in reva revb; do \
	    awk -v target=$(ATPG_TARGET) -v name=$$revision '/^  test coverage/ { found = 1; value = $$3 } \
	        END { if (!found) { print "FAIL: " name ": no test coverage"; exit 1 } \
	              if (value + 0 < target + 0) { print "FAIL: " name ": test coverage " value " % below " target " %"; exit 1 } \
	              print name ": test coverage " value " %" }' build/atpg/$$revision/report.txt || status=1; \
	done; \
	exit $$status
