# ============================================================================
# atpg.mk
# Stuck-at pattern generation rules
# ============================================================================

ATPG_DIR    := build/atpg
ATPG_TOOL   := $(ATPG_DIR)/bin/atpg
ATPG_SRC    := $(wildcard scripts/atpg/*.cpp scripts/atpg/*.h)
NETLIST     ?= build/layout/6_final.v
OUT         ?= $(ATPG_DIR)/reva
ATPG_SEED   ?= 1
ATPG_TARGET ?= 98.0
ATPG_CONFLICTS ?= 20000
ATPG_SAT_S     ?= 600
# Results of the memory self-test with the tie cells' faults on SRAM pins,
# when given
MEMORY_TEST    ?=

ATPG_LIBS := --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             --macro-lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
             --macro-lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# Ports as the integration notes give them for production test. The two
# resets are held high in shift and may be pulsed low in place of a capture
# clock, since test_mode takes them straight to the flip-flops.
ATPG_PORTS := --scan-enable scan_en --hold test_mode=1 --pulse rst_n --pulse ring_rst_n

ATPG_CASE     := tests/cases/atpg
ATPG_CASE_OUT := $(ATPG_DIR)/case

.PHONY: atpg atpg_case atpg_repeat transition_atpg transition_case

$(ATPG_TOOL): $(ATPG_SRC)
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -pthread -o $@ $(filter %.cpp,$(ATPG_SRC))

# ============================================================================
# Patterns of one netlist
# ============================================================================

# Fails below ATPG_TARGET percent test coverage of the collapsed faults.
atpg: $(ATPG_TOOL)
	@test -f $(NETLIST) || { echo "FAIL: $(NETLIST) not found"; exit 1; }
	$(ATPG_TOOL) --netlist $(NETLIST) $(ATPG_LIBS) $(ATPG_PORTS) --out $(OUT) \
	    --threads $(THREADS) --seed $(ATPG_SEED) --solver z3 --conflicts $(ATPG_CONFLICTS) --sat-timeout $(ATPG_SAT_S) \
	    $(if $(MEMORY_TEST),--memory-test $(MEMORY_TEST)) 2> $(OUT).log || { tail -n 5 $(OUT).log; exit 1; }
	@sed -n '/^Faults/,$$p' $(OUT)/report.txt
	@awk -v target=$(ATPG_TARGET) '/^  test coverage/ { found = 1; if ($$3 + 0 < target + 0) bad = 1 } \
	    END { if (!found) { print "FAIL: no test coverage in $(OUT)/report.txt"; exit 1 } \
	          if (bad) { print "FAIL: test coverage below " target " %"; exit 1 } \
	          print "ATPG COVERAGE PASS" }' $(OUT)/report.txt

# ============================================================================
# Repeatability
# ============================================================================

# A second run on ATPG_REPEAT_THREADS threads must give the same bytes, run
# times aside. A copy with one fault class turned must be refused.
ATPG_REPEAT_THREADS ?= 2

atpg_repeat: $(ATPG_TOOL)
	@test -f $(OUT)/report.txt || { echo "FAIL: no run in $(OUT), run make atpg first"; exit 1; }
	@mkdir -p $(OUT)_repeat
	$(ATPG_TOOL) --netlist $(NETLIST) $(ATPG_LIBS) $(ATPG_PORTS) --out $(OUT)_repeat \
	    --threads $(ATPG_REPEAT_THREADS) --seed $(ATPG_SEED) --solver z3 --conflicts $(ATPG_CONFLICTS) \
	    --sat-timeout $(ATPG_SAT_S) $(if $(MEMORY_TEST),--memory-test $(MEMORY_TEST)) \
	    2> $(OUT)_repeat.log || { tail -n 5 $(OUT)_repeat.log; exit 1; }
	python3 scripts/atpg/compare_runs.py $(OUT) $(OUT)_repeat
	@rm -rf $(OUT)_turned && cp -r $(OUT)_repeat $(OUT)_turned
	@sed -i '0,/^detected /s//undecided /' $(OUT)_turned/faults.txt
	@! python3 scripts/atpg/compare_runs.py $(OUT) $(OUT)_turned > $(OUT)_turned.log \
	    || { echo "FAIL: a turned fault class went unseen"; exit 1; }
	@echo "ATPG REPEAT PASS"

# ============================================================================
# Small case
# ============================================================================

# The classes must match the expected ones, and a copy with one expectation
# turned must be refused.
atpg_case: $(ATPG_TOOL)
	@mkdir -p $(ATPG_CASE_OUT)
	$(ATPG_TOOL) --netlist $(ATPG_CASE)/tiny.v $(ATPG_LIBS) --scan-enable scan_en --hold rst_n=1 \
	    --out $(ATPG_CASE_OUT) --threads $(THREADS) --seed $(ATPG_SEED) 2> $(ATPG_CASE_OUT).log
	python3 scripts/atpg/check_classes.py --faults $(ATPG_CASE_OUT)/faults.txt --report $(ATPG_CASE_OUT)/report.txt \
	    --expect $(ATPG_CASE)/expected.txt
	sed 's/^redundant sa1 u_or X/detected sa1 u_or X/' $(ATPG_CASE)/expected.txt > $(ATPG_CASE_OUT)/turned.txt
	@! python3 scripts/atpg/check_classes.py --faults $(ATPG_CASE_OUT)/faults.txt \
	    --report $(ATPG_CASE_OUT)/report.txt --expect $(ATPG_CASE_OUT)/turned.txt \
	    || { echo "FAIL: a turned expectation went unseen"; exit 1; }
	@mkdir -p $(ATPG_CASE_OUT)_pulse
	$(ATPG_TOOL) --netlist $(ATPG_CASE)/tiny.v $(ATPG_LIBS) --scan-enable scan_en --pulse rst_n \
	    --out $(ATPG_CASE_OUT)_pulse --threads $(THREADS) --seed $(ATPG_SEED) 2> $(ATPG_CASE_OUT)_pulse.log
	python3 scripts/atpg/check_classes.py --faults $(ATPG_CASE_OUT)_pulse/faults.txt \
	    --report $(ATPG_CASE_OUT)_pulse/report.txt --expect $(ATPG_CASE)/expected_pulse.txt
	@mkdir -p $(ATPG_CASE_OUT)_shift
	$(ATPG_TOOL) --netlist $(ATPG_CASE)/shift.v $(ATPG_LIBS) --scan-enable scan_en \
	    --out $(ATPG_CASE_OUT)_shift --threads $(THREADS) --seed $(ATPG_SEED) 2> $(ATPG_CASE_OUT)_shift.log
	python3 scripts/atpg/check_classes.py --faults $(ATPG_CASE_OUT)_shift/faults.txt \
	    --report $(ATPG_CASE_OUT)_shift/report.txt --expect $(ATPG_CASE)/expected_shift.txt
	@# A copy of the generator without the proof by contradiction must miss it.
	@rm -rf $(ATPG_CASE_OUT)_noproof && mkdir -p $(ATPG_CASE_OUT)_noproof/src $(ATPG_CASE_OUT)_noproof/out
	cp $(ATPG_SRC) $(ATPG_CASE_OUT)_noproof/src/
	sed -i 's/^        if (!open_lanes) return;/        return;/' $(ATPG_CASE_OUT)_noproof/src/shift.cpp
	@! cmp -s scripts/atpg/shift.cpp $(ATPG_CASE_OUT)_noproof/src/shift.cpp || { echo "FAIL: edit did not apply"; exit 1; }
	g++ -std=c++17 -O2 -pthread -o $(ATPG_CASE_OUT)_noproof/atpg $(ATPG_CASE_OUT)_noproof/src/*.cpp
	$(ATPG_CASE_OUT)_noproof/atpg --netlist $(ATPG_CASE)/shift.v $(ATPG_LIBS) --scan-enable scan_en \
	    --out $(ATPG_CASE_OUT)_noproof/out --threads $(THREADS) --seed $(ATPG_SEED) 2> $(ATPG_CASE_OUT)_noproof.log
	@! python3 scripts/atpg/check_classes.py --faults $(ATPG_CASE_OUT)_noproof/out/faults.txt \
	    --report $(ATPG_CASE_OUT)_noproof/out/report.txt --expect $(ATPG_CASE)/expected_shift.txt \
	    || { echo "FAIL: the case passed without the proof by contradiction"; exit 1; }
	@echo "ATPG CASE PASS"

# ============================================================================
# Transition patterns
# ============================================================================

# Launch on capture in the clk domain: two clk pulses one functional period
# apart, the resets and test_mode held high. OUT is taken when given on the
# command line, so that the stuck-at folder is never written by default.
TRANSITION_OUT       := $(if $(filter command line,$(origin OUT)),$(OUT),build/transition/reva)
TRANSITION_CLOCK     ?= clk
TRANSITION_PERIOD    ?= 7.40
TRANSITION_BLOCKS    ?= 512
# Every fault left open by the random patterns is given to the solver (-1),
# which takes about 35 minutes on 4 threads. A smaller limit leaves the rest
# open.
TRANSITION_CONFLICTS ?= 2000
TRANSITION_SAT_LIMIT ?= -1
TRANSITION_PORTS     := --scan-enable scan_en --hold test_mode=1 --hold rst_n=1 --hold ring_rst_n=1 \
                        --transition $(TRANSITION_CLOCK) --period $(TRANSITION_PERIOD)

transition_atpg: $(ATPG_TOOL)
	@test -f $(NETLIST) || { echo "FAIL: $(NETLIST) not found"; exit 1; }
	@mkdir -p $(TRANSITION_OUT)
	$(ATPG_TOOL) --netlist $(NETLIST) $(ATPG_LIBS) $(TRANSITION_PORTS) --out $(TRANSITION_OUT) \
	    --threads $(THREADS) --seed $(ATPG_SEED) --solver z3 --conflicts $(TRANSITION_CONFLICTS) \
	    --sat-timeout $(ATPG_SAT_S) --sat-limit $(TRANSITION_SAT_LIMIT) --random-blocks $(TRANSITION_BLOCKS) \
	    2> $(TRANSITION_OUT).log || { tail -n 5 $(TRANSITION_OUT).log; exit 1; }
	@sed -n '/^Faults/,$$p' $(TRANSITION_OUT)/report.txt
	@grep -q '^  test coverage  *[0-9.]* %' $(TRANSITION_OUT)/report.txt \
	    || { echo "FAIL: no test coverage in $(TRANSITION_OUT)/report.txt"; exit 1; }
	@echo "TRANSITION ATPG DONE"

# The classes of a two-clock netlist with a clock gate must match, and a
# copy with one expectation turned must be refused.
TRANSITION_CASE_OUT := $(ATPG_DIR)/case_transition

transition_case: $(ATPG_TOOL)
	@mkdir -p $(TRANSITION_CASE_OUT)
	$(ATPG_TOOL) --netlist $(ATPG_CASE)/transition.v $(ATPG_LIBS) --scan-enable scan_en --hold rst_n=1 --hold test_mode=1 \
	    --transition clk --period 7.40 --out $(TRANSITION_CASE_OUT) --threads $(THREADS) --seed $(ATPG_SEED) \
	    2> $(TRANSITION_CASE_OUT).log || { tail -n 5 $(TRANSITION_CASE_OUT).log; exit 1; }
	python3 scripts/atpg/check_classes.py --faults $(TRANSITION_CASE_OUT)/faults.txt \
	    --report $(TRANSITION_CASE_OUT)/report.txt --expect $(ATPG_CASE)/expected_transition.txt
	sed 's/^redundant str u_xor A/detected str u_xor A/' $(ATPG_CASE)/expected_transition.txt \
	    > $(TRANSITION_CASE_OUT)/turned.txt
	@! cmp -s $(ATPG_CASE)/expected_transition.txt $(TRANSITION_CASE_OUT)/turned.txt \
	    || { echo "FAIL: edit did not apply"; exit 1; }
	@! python3 scripts/atpg/check_classes.py --faults $(TRANSITION_CASE_OUT)/faults.txt \
	    --report $(TRANSITION_CASE_OUT)/report.txt --expect $(TRANSITION_CASE_OUT)/turned.txt \
	    || { echo "FAIL: a turned expectation went unseen"; exit 1; }
	@echo "TRANSITION CASE PASS"
