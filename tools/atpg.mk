# ============================================================================
# atpg.mk
# Scan pattern simulation rules (Poppy)
# ============================================================================

ATPG_BENCH    := tests/atpg/atpg_tb.sv
ATPG_SIM_ARGS ?=

.PHONY: atpg_sim atpg_check atpg_check_proof atpg_sim_fault

# The bench reads the vectors that the generator left in OUT, so these
# rules never remake them: run `make atpg` for the same netlist first.
# Usage: $(call atpg_run,NETLIST,LOG,DEFINES AND PLUSARGS)
define atpg_run
	@test -f $(OUT)/atpg_bench.svh || { echo "FAIL: no vectors in $(OUT), run make atpg first"; exit 1; }
	@printf '%s\n' $(ATPG_BENCH) $(1) $(addprefix -v ,$(SIM_MODELS)) > $(2:.log=.f)
	@echo "$(POPPY_VERSION): atpg_tb on $(1), log $(2)"
	@start=$$(date +%s); status=0; \
	poppy sim -f $(2:.log=.f) --top atpg_tb --seed $(SIM_SEED) -nospecify +define+FUNCTIONAL $(3) \
	    +incdir+$(OUT) +vectors=$(OUT) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(2) 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(2); \
	grep -v 'names an instance and a net' $(2) | tail -n 8
endef

atpg_sim:
	$(call atpg_run,$(NETLIST),$(OUT)/sim.log,$(ATPG_SIM_ARGS))
	$(call expect_pass,$(OUT)/sim.log,ATPG PATTERNS PASS)

# The drawn faults sit in a copy of the netlist, each behind one bit of a
# new input port, so that the simulator needs no force.
atpg_check:
	python3 scripts/atpg/netlist_plant.py plant --netlist $(NETLIST) --checks $(OUT)/atpg_checks.txt \
	    --out $(OUT)/check_netlist.v
	$(call atpg_run,$(OUT)/check_netlist.v,$(OUT)/check.log,+define+ATPG_CHECK)
	$(call expect_pass,$(OUT)/check.log,ATPG CHECK PASS)

# Faults detected only by the chain test's proof by contradiction, planted
# the same way and simulated from a random start of every flip-flop and
# register, so that no unknown value can stand in for a mismatch. Their
# listing and the bench include are in OUT/proof, searched first.
ATPG_PROOF_SEED ?= 1
ATPG_PROOF_ARGS  = +define+ATPG_CHECK +incdir+$(OUT)/proof -initreg random:$(ATPG_PROOF_SEED) --x-initial 0

atpg_check_proof:
	python3 scripts/atpg/netlist_plant.py plant --netlist $(NETLIST) --checks $(OUT)/proof/atpg_checks.txt \
	    --out $(OUT)/proof/check_netlist.v
	$(call atpg_run,$(OUT)/proof/check_netlist.v,$(OUT)/proof/check.log,$(ATPG_PROOF_ARGS))
	$(call expect_pass,$(OUT)/proof/check.log,ATPG CHECK PASS)

# One net stuck in a copy of the netlist must fail the patterns.
atpg_sim_fault:
	python3 scripts/atpg/netlist_plant.py stuck --netlist $(NETLIST) --checks $(OUT)/atpg_checks.txt \
	    --out $(OUT)/stuck_net.v
	$(call atpg_run,$(OUT)/stuck_net.v,$(OUT)/stuck_net.log,+first_fail)
	$(call expect_fail,$(OUT)/stuck_net.log,^ATPG PATTERNS FAIL)

# ============================================================================
# Memory self-test with the tie cells' faults on SRAM pins
# ============================================================================

# The generator lists the tie cells whose one load is an SRAM pin that the
# memory self-test reads. The bench's memory_pins run sets each as a stuck
# pin of the macro's model, in the revision's RTL, and records whether the
# self-test flags a memory. The generator then checks the results against
# the netlist and refuses a copy that leaves a fault out or one whose
# faults never acted, as models that ignore pin faults give.
MEMORY_RTL      ?= $(RTL_FILES)
MEMORY_REVISION ?= A
MEMORY_JOBS     ?= 4
MEMORY_DIR       = $(OUT)/memory
MEMORY_ARGS      = +test=memory_pins +seed=12 +period_ns=7.40 +revision=$(MEMORY_REVISION)

.PHONY: memory_pins memory_pins_faults

# Usage: $(call memory_run,MODELS,PINS,RESULTS,LOG)
define memory_run
	@printf '%s\n' +incdir+. +incdir+$(dir $(lastword $(SELFTEST_BENCH))) $(1) $(MEMORY_RTL) $(SELFTEST_BENCH) \
	    $(addprefix -v ,$(SELFTEST_CELLS)) > $(4:.log=.f)
	@start=$$(date +%s); status=0; \
	poppy sim -f $(4:.log=.f) --top sfn_echo_tb --seed $(SIM_SEED) -nospecify +define+FUNCTIONAL \
	    --threads 1 --build-threads 2 $(MEMORY_ARGS) +pins=$(2) > $(4) 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(4); \
	sed -n 's/^memory_pins result: //p' $(4) > $(3)
endef

memory_pins: $(ATPG_TOOL)
	@test -f $(NETLIST) || { echo "FAIL: $(NETLIST) not found"; exit 1; }
	rm -rf $(MEMORY_DIR) && mkdir -p $(MEMORY_DIR)
	$(ATPG_TOOL) --netlist $(NETLIST) $(ATPG_LIBS) $(ATPG_PORTS) --list-memory-pins $(MEMORY_DIR)/pins.txt
	grep -v '^#' $(MEMORY_DIR)/pins.txt | split -n r/$(MEMORY_JOBS) -d - $(MEMORY_DIR)/part_
	@echo "$(POPPY_VERSION): memory_pins run, $(MEMORY_JOBS) parts, revision $(MEMORY_REVISION)"
	for part in $(MEMORY_DIR)/part_??; do \
	    $(MAKE) --no-print-directory memory_part PART=$$part & \
	done; wait
	@for part in $(MEMORY_DIR)/part_??; do \
	    grep -qx 'exit 0 after .*' $$part.log && grep -qx 'BENCH PASS' $$part.log \
	        || { echo "FAIL: see $$part.log"; tail -n 5 $$part.log; exit 1; }; \
	done
	cat $(MEMORY_DIR)/part_??.results > $(OUT)/memory_test.txt
	$(ATPG_TOOL) --netlist $(NETLIST) $(ATPG_LIBS) $(ATPG_PORTS) --check-memory-test $(OUT)/memory_test.txt
	grep -v '^#' $(MEMORY_DIR)/part_00.results | tail -n +2 > $(MEMORY_DIR)/short.txt
	cat $(MEMORY_DIR)/part_0[1-9].results $(MEMORY_DIR)/short.txt > $(MEMORY_DIR)/short_all.txt
	@! $(ATPG_TOOL) --netlist $(NETLIST) $(ATPG_LIBS) $(ATPG_PORTS) --check-memory-test $(MEMORY_DIR)/short_all.txt \
	    2> $(MEMORY_DIR)/short.log || { echo "FAIL: results with a fault left out were taken"; exit 1; }
	@echo "refused as expected: $$(tail -n 1 $(MEMORY_DIR)/short.log)"
	@echo "MEMORY PINS PASS"

memory_part:
	$(call memory_run,tb/models/sram_models.sv,$(PART),$(PART).results,$(PART).log)

# Models that ignore pin faults must give results that the generator
# refuses, on a few of the listed faults.
memory_pins_faults: $(ATPG_TOOL)
	@test -f $(MEMORY_DIR)/pins.txt || { echo "FAIL: run make memory_pins first"; exit 1; }
	mkdir -p $(MEMORY_DIR)/deaf
	sed 's/pin_here = fault_kind == FAULT_PIN/pin_here = 1'"'"'b0 \&\& fault_kind == FAULT_PIN/' tb/models/sram_models.sv \
	    > $(MEMORY_DIR)/deaf/sram_models.sv
	@! cmp -s tb/models/sram_models.sv $(MEMORY_DIR)/deaf/sram_models.sv || { echo "FAIL: edit did not apply"; exit 1; }
	awk '!/^#/ && n++ < 4' $(MEMORY_DIR)/pins.txt > $(MEMORY_DIR)/deaf/pins.txt
	$(call memory_run,$(MEMORY_DIR)/deaf/sram_models.sv,$(MEMORY_DIR)/deaf/pins.txt,$(MEMORY_DIR)/deaf/results.txt,$(MEMORY_DIR)/deaf/run.log)
	@grep -qx 'exit 0 after .*' $(MEMORY_DIR)/deaf/run.log || { echo "FAIL: see $(MEMORY_DIR)/deaf/run.log"; exit 1; }
	@! $(ATPG_TOOL) --netlist $(NETLIST) $(ATPG_LIBS) $(ATPG_PORTS) --check-memory-test $(MEMORY_DIR)/deaf/results.txt \
	    2> $(MEMORY_DIR)/deaf/check.log || { echo "FAIL: results of models that ignore pin faults were taken"; exit 1; }
	@echo "refused as expected: $$(tail -n 1 $(MEMORY_DIR)/deaf/check.log)"

# ============================================================================
# Transition patterns
# ============================================================================

.PHONY: transition_sim transition_check transition_short

# The vectors are those that transition_atpg left in TRANSITION_OUT. Their
# bench include defines ATPG_LAUNCH_NS, which gives the launch and capture
# pulses.
# Usage: $(call transition_run,NETLIST,LOG,DEFINES AND PLUSARGS)
define transition_run
	@test -f $(TRANSITION_OUT)/atpg_bench.svh || { echo "FAIL: no vectors in $(TRANSITION_OUT), run make transition_atpg first"; exit 1; }
	@grep -q '^`define ATPG_LAUNCH_NS' $(TRANSITION_OUT)/atpg_bench.svh || { echo "FAIL: $(TRANSITION_OUT) holds no transition vectors"; exit 1; }
	@printf '%s\n' $(ATPG_BENCH) $(1) $(addprefix -v ,$(SIM_MODELS)) > $(2:.log=.f)
	@echo "$(POPPY_VERSION): atpg_tb on $(1), log $(2)"
	@start=$$(date +%s); status=0; \
	poppy sim -f $(2:.log=.f) --top atpg_tb --seed $(SIM_SEED) -nospecify +define+FUNCTIONAL $(3) \
	    +incdir+$(TRANSITION_OUT) +vectors=$(TRANSITION_OUT) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(2) 2>&1 || status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $(2); \
	grep -v 'names an instance and a net' $(2) | tail -n 8
endef

transition_sim:
	$(call transition_run,$(NETLIST),$(TRANSITION_OUT)/sim.log,)
	$(call expect_pass,$(TRANSITION_OUT)/sim.log,ATPG PATTERNS PASS)

# Each drawn fault is planted as its site delayed by TRANSITION_DELAY_NS,
# over the 7.40 ns period and under the 20 ns that a slow cycle leaves.
# The drawn patterns must match with nothing planted, and each planted
# fault must then fail its pattern.
TRANSITION_DELAY_NS ?= 10.0

transition_check:
	python3 scripts/atpg/netlist_plant.py transition --netlist $(NETLIST) --checks $(TRANSITION_OUT)/atpg_checks.txt \
	    --delay-ns $(TRANSITION_DELAY_NS) --out $(TRANSITION_OUT)/check_netlist.v
	$(call transition_run,$(TRANSITION_OUT)/check_netlist.v,$(TRANSITION_OUT)/check.log,+define+ATPG_CHECK)
	$(call expect_pass,$(TRANSITION_OUT)/check.log,ATPG CHECK PASS)

# Delays of 1 ns, inside the period, must go unseen, so the check must fail.
transition_short:
	python3 scripts/atpg/netlist_plant.py transition --netlist $(NETLIST) --checks $(TRANSITION_OUT)/atpg_checks.txt \
	    --delay-ns 1.0 --out $(TRANSITION_OUT)/short_netlist.v
	$(call transition_run,$(TRANSITION_OUT)/short_netlist.v,$(TRANSITION_OUT)/short.log,+define+ATPG_CHECK)
	$(call expect_fail,$(TRANSITION_OUT)/short.log,^ATPG CHECK FAIL)
