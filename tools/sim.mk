# ============================================================================
# sim.mk
# Netlist simulation rules (Poppy)
# ============================================================================

SIM_DIR     := build/sim
SIM_NETLIST ?= build/layout/6_final.v
SCAN_REPORT ?= $(dir $(SIM_NETLIST))2_1_global_place.log
SIM_SEED    ?= 1
SIM_THREADS ?= 2
FAULT_PORT  ?= res_valid

SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SCAN_BENCH    := tests/scan/scan_shift_tb.sv
XPROP_BENCH   := tests/xprop/xprop_tb.sv
SCAN_CHAINS   := $(SIM_DIR)/scan_chains.svh
FAULT_DIR     := $(SIM_DIR)/faults
POPPY_VERSION := $(shell poppy --version 2>/dev/null)

.PHONY: scan_sim xprop_sim scan_sim_faults xprop_sim_faults

# ============================================================================
# Runs
# ============================================================================

# Four states from an unknown start, with the kit's cell models and no
# specify blocks. The SRAM models are taken in their FUNCTIONAL form.
# Usage: $(call poppy_run,TOP,BENCH,NETLIST,LOG)
define poppy_run
	@mkdir -p $(dir $(4))
	@printf '%s\n' $(2) $(3) $(addprefix -v ,$(SIM_MODELS)) > $(4:.log=.f)
	@echo "$(POPPY_VERSION): $(1) on $(3), log $(4)"
	@start=$$(date +%s); status=0; \
	poppy sim -f $(4:.log=.f) --top $(1) --seed $(SIM_SEED) -nospecify +define+FUNCTIONAL \
	    +incdir+$(SIM_DIR) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(4) 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(4); \
	grep -v 'names an instance and a net' $(4) | tail -n 24
endef

# A check passes on exit 0 with its PASS line, and nothing else counts.
# Usage: $(call expect_pass,LOG,LINE)
define expect_pass
	@grep -qx 'exit 0 after .*' $(1) && grep -qx '$(2)' $(1) || { echo "FAIL: see $(1)"; exit 1; }
endef

# A fault must be caught by the bench itself, not by a crash or a compile error.
# Usage: $(call expect_fail,LOG,PATTERN)
define expect_fail
	@! grep -qx 'exit 0 after .*' $(1) && grep -q '$(2)' $(1) || { echo "FAIL: the fault in $(1) went unseen"; exit 1; }
	@echo "fault seen as expected: $$(grep -m1 '$(2)' $(1))"
endef

# ============================================================================
# Scan shift
# ============================================================================

# The stitch report gives each chain's length. The script refuses a report
# whose flop count or chain ends do not match the netlist.
$(SCAN_CHAINS): FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_chain_lengths.py --report $(SCAN_REPORT) --netlist $(SIM_NETLIST) --out $@

scan_sim: $(SCAN_CHAINS)
	$(call poppy_run,scan_shift_tb,$(SCAN_BENCH),$(SIM_NETLIST),$(SIM_DIR)/scan_shift.log)
	$(call expect_pass,$(SIM_DIR)/scan_shift.log,SCAN SHIFT PASS)

scan_sim_faults: $(SCAN_CHAINS)
	@mkdir -p $(FAULT_DIR)
	python3 scripts/netlist_fault.py swap-scan --netlist $(SIM_NETLIST) --out $(FAULT_DIR)/swap_scan.v
	$(call poppy_run,scan_shift_tb,$(SCAN_BENCH),$(FAULT_DIR)/swap_scan.v,$(FAULT_DIR)/swap_scan.log)
	$(call expect_fail,$(FAULT_DIR)/swap_scan.log,^SCAN SHIFT FAIL)
	python3 scripts/netlist_fault.py cut-scan --netlist $(SIM_NETLIST) --out $(FAULT_DIR)/cut_scan.v
	$(call poppy_run,scan_shift_tb,$(SCAN_BENCH),$(FAULT_DIR)/cut_scan.v,$(FAULT_DIR)/cut_scan.log)
	$(call expect_fail,$(FAULT_DIR)/cut_scan.log,^SCAN SHIFT FAIL)

# ============================================================================
# Unknowns after reset
# ============================================================================

xprop_sim:
	$(call poppy_run,xprop_tb,$(XPROP_BENCH),$(SIM_NETLIST),$(SIM_DIR)/xprop.log)
	$(call expect_pass,$(SIM_DIR)/xprop.log,XPROP PASS)

# The flop behind FAULT_PORT loses its reset, and that output must be the
# one reported unknown.
xprop_sim_faults:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/netlist_fault.py drop-reset --port $(FAULT_PORT) --netlist $(SIM_NETLIST) --out $(FAULT_DIR)/drop_reset.v
	$(call poppy_run,xprop_tb,$(XPROP_BENCH),$(FAULT_DIR)/drop_reset.v,$(FAULT_DIR)/drop_reset.log)
	$(call expect_fail,$(FAULT_DIR)/drop_reset.log,^xprop: $(FAULT_PORT) unknown in)

# ============================================================================
# Bench runs at the 117.5 MHz period
# ============================================================================

# The sign-off runs the testbench at 7.40 ns and takes at most twelve runs.
# The runs that cross between clk and ring_clk or release the resets run
# here at 8.51 ns as well, on the RTL and on the routed netlist, since the
# crossings see another clock ratio there.
GRADE_DIR     := $(SIM_DIR)/grade_851
GRADE_PERIOD  := 8.51
GRADE_RUNS    := resets:3 ring:4 ring:9 ring_reset:11
GRADE_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
GRADE_RTL_reva     = $(RTL_FILES)
GRADE_RTL_revb     = $(REVB_RTL)
GRADE_NETLIST_reva = $(LAYOUT_DIR)/6_final.v
GRADE_NETLIST_revb = build/revb/6_final.v
GRADE_REVISION_reva := A
GRADE_REVISION_revb := B

.PHONY: bench_851_reva bench_851_revb

# Each run must end with BENCH PASS as its last line and exit 0.
bench_851_reva bench_851_revb: bench_851_%:
	@test -n "$(GRADE_BENCH)" || { echo "FAIL: design.json names no bench files"; exit 1; }
	@mkdir -p $(GRADE_DIR)/$*
	@printf '%s\n' $(GRADE_RTL_$*) $(GRADE_BENCH) $(addprefix -v ,$(SIM_MODELS)) > $(GRADE_DIR)/$*/rtl.f
	@printf '%s\n' $(GRADE_NETLIST_$*) $(GRADE_BENCH) $(addprefix -v ,$(SIM_MODELS)) > $(GRADE_DIR)/$*/netlist.f
	@status=0; \
	for source in rtl netlist; do \
	    for run in $(GRADE_RUNS); do \
	        test=$${run%%:*}; seed=$${run##*:}; log=$(GRADE_DIR)/$*/$$source.$$test.$$seed.log; \
	        start=$$(date +%s); exit_code=0; \
	        poppy sim -f $(GRADE_DIR)/$*/$$source.f --top sfn_echo_tb --seed 1 -nospecify +define+FUNCTIONAL \
	            +incdir+tb --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	            +test=$$test +seed=$$seed +period_ns=$(GRADE_PERIOD) +revision=$(GRADE_REVISION_$*) > $$log 2>&1 || exit_code=$$?; \
	        last=$$(grep -v '^- ' $$log | tail -n 1); \
	        if [ $$exit_code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	            echo "$* $$source +test=$$test +seed=$$seed at $(GRADE_PERIOD) ns: BENCH PASS in $$(( $$(date +%s) - start )) s"; \
	        else \
	            echo "FAIL: $* $$source +test=$$test +seed=$$seed at $(GRADE_PERIOD) ns (exit $$exit_code), see $$log"; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# ============================================================================
# Silent-period bench on the routed netlists
# ============================================================================

# The sign-off runs the extra bench on the RTL alone, so each revision's
# routed netlist runs it here at 7.40 ns.
SILENT_DIR    := $(SIM_DIR)/silent
SILENT_BENCH  := tests/bench/silent_tb.sv
SILENT_PERIOD := 7.40

.PHONY: silent_netlists

silent_netlists:
	@mkdir -p $(SILENT_DIR)
	@status=0; \
	for revision in reva revb; do \
	    netlist=$$(case $$revision in reva) echo $(GRADE_NETLIST_reva);; revb) echo $(GRADE_NETLIST_revb);; esac); \
	    log=$(SILENT_DIR)/$$revision.log; \
	    printf '%s\n' $$netlist $(SILENT_BENCH) $(addprefix -v ,$(SIM_MODELS)) > $(SILENT_DIR)/$$revision.f; \
	    start=$$(date +%s); exit_code=0; \
	    poppy sim -f $(SILENT_DIR)/$$revision.f --top sfn_echo_silent_tb --seed 1 -nospecify +define+FUNCTIONAL \
	        --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	        +seed=1 +period_ns=$(SILENT_PERIOD) > $$log 2>&1 || exit_code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$exit_code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$revision netlist, silent period at $(SILENT_PERIOD) ns: BENCH PASS in $$(( $$(date +%s) - start )) s"; \
	    else \
	        echo "FAIL: $$revision netlist, silent period at $(SILENT_PERIOD) ns (exit $$exit_code), see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status
