# ============================================================================
# synth.mk
# Synthesis (gatesyn) and equivalence (eqcheck) rules
# ============================================================================

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/func.sdc
SYNTH_MACROS  := 16

# Synthesis runs at a fixed thread count, so that every rebuild gives the
# netlist that the committed views and the recorded figures come from.
SYNTH_THREADS := 4

# slow corner, macros last
SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

GATESYN_VERSION := $(shell gatesyn --version 2>/dev/null)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

.PHONY: synth eq eq-synth eq-place

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) tools/synth.tcl tools/synth.mk $(SYNTH_SDC) /opt/signoff/sdc.tcl $(SYNTH_LIBS),$(GATESYN_VERSION) macros $(SYNTH_MACROS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACROS=$(SYNTH_MACROS) \
	    gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.rpt

# ============================================================================
# Equivalence
# ============================================================================

EQ_DIR        := build/eq
EQ_REF        := $(EQ_DIR)/ref/$(TOP).ref.v
EQ_REF_NOSCAN := $(EQ_DIR)/ref_noscan/$(TOP).ref.v

EQ_SETTINGS := EQ_TOP=$(TOP) EQ_LIBS="$(SYNTH_LIBS)" EQ_CLOCKS="clk ring_clk" EQ_THREADS=$(THREADS)

eq: eq-synth
	if [ -n "$(PLACED_NETLIST)" ] && [ -f "$(PLACED_NETLIST)" ]; then $(MAKE) eq-place; \
	else echo "eq: no placed netlist yet, only the synthesized one was checked"; fi

# reference of the RTL, with and without the scan outputs that layout stitches
$(EQ_DIR)/ref/inputs.sha256 $(EQ_DIR)/ref_noscan/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(SYNTH_LIBS) tools/synth.mk,$(GATESYN_VERSION))

$(EQ_REF): $(EQ_DIR)/ref/inputs.sha256
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --findings $(@D)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(@D)/ref.log

$(EQ_REF_NOSCAN): $(EQ_DIR)/ref_noscan/inputs.sha256
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(@D)/ref.log

# synthesized netlist, guided by the stages of its own run
eq-synth: $(EQ_DIR)/synth/equivalent

$(EQ_DIR)/synth/inputs.sha256: $(EQ_REF) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQ_REF) $(SYNTH_NETLIST) tools/equivalence.sh,$(EQCHECK_VERSION))

$(EQ_DIR)/synth/equivalent: $(EQ_DIR)/synth/inputs.sha256
	$(EQ_SETTINGS) EQ_WORK=$(EQ_DIR)/synth/run EQ_REF=$(EQ_REF) EQ_NETLIST=$(SYNTH_NETLIST) \
	EQ_STAGES=$(SYNTH_DIR)/stages tools/equivalence.sh
	cp $< $@

# Placed netlist, compared in functional mode with scan_en held low and
# without scan_out, which the chains drive only after stitching. The layout
# rules are read after this file, so the netlist is checked here and never
# built: the layout target runs first.
eq-place: $(EQ_DIR)/place/equivalent

$(EQ_DIR)/place/inputs.sha256: $(EQ_REF_NOSCAN) FORCE
	@test -f "$(PLACED_NETLIST)" || { echo "eq-place: no placed netlist '$(PLACED_NETLIST)', run the layout first"; exit 1; }
	$(call content_stamp,$(EQ_REF_NOSCAN) $(PLACED_NETLIST) tools/equivalence.sh,$(EQCHECK_VERSION))

$(EQ_DIR)/place/equivalent: $(EQ_DIR)/place/inputs.sha256
	$(EQ_SETTINGS) EQ_WORK=$(EQ_DIR)/place/run EQ_REF=$(EQ_REF_NOSCAN) EQ_NETLIST=$(PLACED_NETLIST) \
	EQ_STAGES=$(SYNTH_DIR)/stages EQ_HOLD="scan_en=0" EQ_STRIP="scan_out" tools/equivalence.sh
	cp $< $@
