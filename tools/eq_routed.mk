# ============================================================================
# eq_routed.mk
# Equivalence rules of the routed netlist (eqcheck)
# ============================================================================

NETLIST          ?= $(or $(LAYOUT_DIR),build/layout)/6_final.v
EQ_ROUTED_DIR    ?= $(EQ_DIR)/routed
EQ_ROUTED_REF    ?= $(EQ_REF_NOSCAN)
EQ_ROUTED_SYNTH  ?= $(or $(LAYOUT_NETLIST),$(SYNTH_NETLIST))
EQ_ROUTED_STAGES ?= $(SYNTH_DIR)/stages
EQ_ROUTED_BUDGET ?= 1800
EQ_ROUTED_OPEN   ?= 600

.PHONY: eq-routed

# ============================================================================
# Routed netlist
# ============================================================================

# The RTL against the netlist that the layout read, and that netlist against
# the routed one, with scan_en held low and without scan_out. The netlist is
# checked here and never built, so the final layout stage runs first.
eq-routed: $(EQ_ROUTED_DIR)/equivalent

$(EQ_ROUTED_DIR)/inputs.sha256: $(EQ_ROUTED_REF) FORCE
	@test -f "$(NETLIST)" || { echo "eq-routed: no routed netlist '$(NETLIST)', run the layout first"; exit 1; }
	@test -f "$(EQ_ROUTED_SYNTH)" || { echo "eq-routed: no synthesized netlist '$(EQ_ROUTED_SYNTH)'"; exit 1; }
	@test -f "$(EQ_ROUTED_STAGES)/ladder.txt" || { echo "eq-routed: no stages in '$(EQ_ROUTED_STAGES)'"; exit 1; }
	$(call content_stamp,$(EQ_ROUTED_REF) $(EQ_ROUTED_SYNTH) $(shell find $(EQ_ROUTED_STAGES) -type f | sort) $(NETLIST) \
	    tools/equivalence.sh tools/equivalence_units.sh,$(EQCHECK_VERSION) threads $(THREADS) budget $(EQ_ROUTED_BUDGET))

$(EQ_ROUTED_DIR)/equivalent: $(EQ_ROUTED_DIR)/inputs.sha256
	$(EQ_SETTINGS) EQ_BUDGET_S=$(EQ_ROUTED_BUDGET) EQ_OPEN_S=$(EQ_ROUTED_OPEN) EQ_WORK=$(EQ_ROUTED_DIR)/run EQ_REF=$(EQ_ROUTED_REF) \
	EQ_SYNTH=$(EQ_ROUTED_SYNTH) EQ_STAGES=$(EQ_ROUTED_STAGES) EQ_NETLIST=$(NETLIST) \
	EQ_HOLD="scan_en=0" EQ_STRIP="scan_out" tools/equivalence_units.sh
	cp $< $@
