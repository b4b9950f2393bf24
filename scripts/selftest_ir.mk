# ============================================================================
# selftest_ir.mk
# Supply drop and current density under the memory self-test
# ============================================================================

SELFTEST_IR_CONFIG_reva := signoff/$(TOP)_selftest.toml
SELFTEST_IR_CONFIG_revb := signoff/$(TOP)_revb_selftest.toml
SELFTEST_IR_DEF_reva    := build/layout/6_final.def
SELFTEST_IR_DEF_revb    := build/revb/6_final.def
SELFTEST_IR_DIR_reva    ?= build/selftest_ir
SELFTEST_IR_DIR_revb    ?= build/selftest_ir_revb
SELFTEST_IR_LETTER_reva := A
SELFTEST_IR_LETTER_revb := B
PYTHON_EXE              ?= python3

# The cell and macro LEFs that the layout was made with give the supply pins.
CURRENT_DENSITY     := $(PYTHON_EXE) scripts/current_density.py
CURRENT_LEFS        := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                       --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
                       --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
CURRENT_DENSITY_DEF ?= build/layout/6_final.def
CURRENT_DENSITY_IR  ?= build/signoff/$(TOP)/ir
CURRENT_DENSITY_OUT ?= build/current_density/workload.txt
CURRENT_CASE        := tests/cases/current_density
CURRENT_CASE_OUT    := build/current_density/case

.PHONY: selftest_ir selftest_ir_reva selftest_ir_revb current_density current_density_case

# ============================================================================
# Self-test drop
# ============================================================================

# The window of each configuration is the start of the first self-test of the
# selftest run at 7.40 ns. It is only valid while the run still starts that
# test where it did, so the run's own lines are compared after it.
selftest_ir: selftest_ir_reva

selftest_ir_reva selftest_ir_revb: selftest_ir_%:
	python3 scripts/power_sources.py --def $(SELFTEST_IR_DEF_$*) --config $(SELFTEST_IR_CONFIG_$*) --check
	signoff run $(SELFTEST_IR_CONFIG_$*) --only power,ir -j $(THREADS) -v --out $(SELFTEST_IR_DIR_$*) \
	    2>&1 | tee $(SELFTEST_IR_DIR_$*).log
	@grep -qx 'run selftest, revision $(SELFTEST_IR_LETTER_$*), seed 12, clk 7.400 ns, ring phase 27592 ps' \
	        $(SELFTEST_IR_DIR_$*)/activity/run.log \
	    && grep -q '^self-test 1 (good memories): started at ring edge 173,' $(SELFTEST_IR_DIR_$*)/activity/run.log \
	    || { echo "FAIL: the selftest run no longer starts its first test at 8,788 ns; set the window again"; exit 1; }
	$(CURRENT_DENSITY) --def $(SELFTEST_IR_DEF_$*) $(CURRENT_LEFS) \
	    $(SELFTEST_IR_DIR_$*)/ir/VDD.current.csv $(SELFTEST_IR_DIR_$*)/ir/VSS.current.csv \
	    | tee $(SELFTEST_IR_DIR_$*)/current_density.txt

# ============================================================================
# Current density
# ============================================================================

# Every supply wire and via of a sign-off ir run, by default the workload's
current_density:
	@mkdir -p $(dir $(CURRENT_DENSITY_OUT))
	$(CURRENT_DENSITY) --def $(CURRENT_DENSITY_DEF) $(CURRENT_LEFS) \
	    $(CURRENT_DENSITY_IR)/VDD.current.csv $(CURRENT_DENSITY_IR)/VSS.current.csv \
	    | tee $(CURRENT_DENSITY_OUT)

# The case passes as given, and must fail with a wire's or a via's current
# doubled, with a wire drawn narrower and with a segment off the drawn metal.
current_density_case:
	@rm -rf $(CURRENT_CASE_OUT) && mkdir -p $(CURRENT_CASE_OUT)/via
	$(CURRENT_DENSITY) --def $(CURRENT_CASE)/case.def --lef $(CURRENT_CASE)/cells.lef $(CURRENT_CASE)/VDD.current.csv
	awk -F, -v OFS=, 'NR > 1 && $$1 == "Metal1" && $$4 == "Metal1" && !done { $$7 = 2 * $$7; done = 1 } 1' \
	    $(CURRENT_CASE)/VDD.current.csv > $(CURRENT_CASE_OUT)/VDD.current.csv
	@! $(CURRENT_DENSITY) --def $(CURRENT_CASE)/case.def --lef $(CURRENT_CASE)/cells.lef \
	    $(CURRENT_CASE_OUT)/VDD.current.csv > $(CURRENT_CASE_OUT)/doubled.txt \
	    || { echo "FAIL: a doubled current went unseen"; exit 1; }
	@grep -q '^FAIL  Metal1 ' $(CURRENT_CASE_OUT)/doubled.txt || { echo "FAIL: doubled current not named"; exit 1; }
	@cat $(CURRENT_CASE_OUT)/doubled.txt
	sed 's/^\(      NEW Metal5\) 2000 /\1 1000 /' $(CURRENT_CASE)/case.def > $(CURRENT_CASE_OUT)/narrow.def
	@! cmp -s $(CURRENT_CASE)/case.def $(CURRENT_CASE_OUT)/narrow.def || { echo "FAIL: edit did not apply"; exit 1; }
	@! $(CURRENT_DENSITY) --def $(CURRENT_CASE_OUT)/narrow.def --lef $(CURRENT_CASE)/cells.lef \
	    $(CURRENT_CASE)/VDD.current.csv > $(CURRENT_CASE_OUT)/narrow.txt \
	    || { echo "FAIL: a narrower wire went unseen"; exit 1; }
	@grep -q '^FAIL  Metal5 ' $(CURRENT_CASE_OUT)/narrow.txt || { echo "FAIL: narrow wire not named"; exit 1; }
	@cat $(CURRENT_CASE_OUT)/narrow.txt
	awk -F, -v OFS=, 'NR > 1 && $$1 == "Metal1" && $$4 == "Metal2" { $$7 = 2 * $$7 } 1' \
	    $(CURRENT_CASE)/VDD.current.csv > $(CURRENT_CASE_OUT)/via/VDD.current.csv
	@! $(CURRENT_DENSITY) --def $(CURRENT_CASE)/case.def --lef $(CURRENT_CASE)/cells.lef \
	    $(CURRENT_CASE_OUT)/via/VDD.current.csv > $(CURRENT_CASE_OUT)/via.txt \
	    || { echo "FAIL: a doubled via current went unseen"; exit 1; }
	@grep -q '^FAIL  Via1 ' $(CURRENT_CASE_OUT)/via.txt || { echo "FAIL: doubled via current not named"; exit 1; }
	@cat $(CURRENT_CASE_OUT)/via.txt
	@! $(CURRENT_DENSITY) --def $(CURRENT_CASE)/case.def --lef $(CURRENT_CASE)/cells.lef \
	    $(CURRENT_CASE)/stray/VDD.current.csv > $(CURRENT_CASE_OUT)/stray.txt \
	    || { echo "FAIL: a segment off the metal went unseen"; exit 1; }
	@grep -q 'no drawn' $(CURRENT_CASE_OUT)/stray.txt || { echo "FAIL: stray segment not named"; exit 1; }
	@cat $(CURRENT_CASE_OUT)/stray.txt
	@echo "current density case: passes as drawn, fails on all four faults"
