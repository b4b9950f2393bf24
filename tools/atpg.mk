# ============================================================================
# atpg.mk
# Scan pattern simulation rules (Poppy)
# ============================================================================

ATPG_BENCH    := tests/atpg/atpg_tb.sv
ATPG_SIM_ARGS ?=

.PHONY: atpg_sim atpg_check atpg_sim_fault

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

# One net stuck in a copy of the netlist must fail the patterns.
atpg_sim_fault:
	python3 scripts/atpg/netlist_plant.py stuck --netlist $(NETLIST) --checks $(OUT)/atpg_checks.txt \
	    --out $(OUT)/stuck_net.v
	$(call atpg_run,$(OUT)/stuck_net.v,$(OUT)/stuck_net.log,+first_fail)
	$(call expect_fail,$(OUT)/stuck_net.log,^ATPG PATTERNS FAIL)
