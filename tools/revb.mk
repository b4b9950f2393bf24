# ============================================================================
# revb.mk
# Revision B metal-only change rules (laypnr, eqcheck)
# ============================================================================

REVB_DIR     := build/revb
REVB_START   := $(LAYOUT_DIR)
REVB_DESIGN  := designs/sfn_echo_revb.json
REVB_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DESIGN)"))["files"]))' 2>/dev/null)
REVB_EQ_DIR  := $(REVB_DIR)/eq
REVB_EQ_REF  := $(REVB_EQ_DIR)/ref/$(TOP).ref.v

.PHONY: revb_rtl revb_synth revb_layout revb_gds revb_eq revb_scan

# ============================================================================
# RTL
# ============================================================================

# Revision A's sources stay as they are. The patched copy is what the
# revision B design file names.
revb_rtl:
	rm -rf $(REVB_DIR)/rtl && mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	patch -d $(REVB_DIR) -p1 --no-backup-if-mismatch < eco/revb.patch

# Synthesis of the patched RTL alone, which sign-off's equiv check compares
# with the routed netlist. Nothing of it is placed.
REVB_SYNTH_DIR := $(REVB_DIR)/synth

revb_synth:
	rm -rf $(REVB_SYNTH_DIR) && mkdir -p $(REVB_SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(REVB_SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(REVB_RTL)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACROS=$(SYNTH_MACROS) \
	    gatesyn tools/synth.tcl 2>&1 | tee $(REVB_SYNTH_DIR)/synth.log

# ============================================================================
# Layout
# ============================================================================

# Revision A's routed views are copied first, since their own folder may be
# rebuilt while revision B is made.
revb_layout:
	@test -f $(REVB_START)/6_final.odb || { echo "revb_layout: no $(REVB_START)/6_final.odb"; exit 1; }
	rm -rf $(REVB_DIR)/reva && mkdir -p $(REVB_DIR)/reva
	cp $(addprefix $(REVB_START)/6_final.,odb def v) $(REVB_DIR)/reva/
	sha256sum $(REVB_DIR)/reva/6_final.* | tee $(REVB_DIR)/reva/sums.txt
	LAYOUT_DIR=$(REVB_DIR)/reva REVB_DIR=$(REVB_DIR) laypnr -exit eco/revb.tcl 2>&1 | tee $(REVB_DIR)/revb.log

# Both revisions are streamed by the same script from their own DEF, and
# nothing below Metal1 may differ between them.
revb_gds:
	@test -f $(REVB_DIR)/6_final.def || { echo "revb_gds: run revb_layout first"; exit 1; }
	STREAM_DEF=$(REVB_DIR)/reva/6_final.def STREAM_GDS=$(REVB_DIR)/reva/6_final.gds \
	    $(PYTHON_EXE) flow/stream_gds.py 2>&1 | tee $(REVB_DIR)/reva/6_final.gds.log
	STREAM_DEF=$(REVB_DIR)/6_final.def STREAM_GDS=$(REVB_DIR)/6_final.gds \
	    $(PYTHON_EXE) flow/stream_gds.py 2>&1 | tee $(REVB_DIR)/6_final.gds.log
	$(PYTHON_EXE) eco/xor_base_layers.py $(REVB_DIR)/reva/6_final.gds $(REVB_DIR)/6_final.gds \
	    --threads $(THREADS) 2>&1 | tee $(REVB_DIR)/xor_base_layers.log

# ============================================================================
# Equivalence
# ============================================================================

# The routed netlist of revision B against the patched RTL in the two links
# of eq-routed, which meet at the synthesis of the patched RTL: that
# synthesis against the reference, with its stages, and the routed netlist
# against it gate by gate, with scan_en held low and without scan_out.
$(REVB_EQ_REF): $(REVB_RTL)
	mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	    --findings $(@D)/findings.txt -o $@ $(REVB_RTL) 2>&1 | tee $(@D)/ref.log

revb_eq: $(REVB_EQ_REF)
	@test -f $(REVB_DIR)/6_final.v || { echo "revb_eq: run revb_layout first"; exit 1; }
	@test -f $(REVB_SYNTH_DIR)/$(TOP).v || { echo "revb_eq: run revb_synth first"; exit 1; }
	$(MAKE) eq-routed NETLIST=$(REVB_DIR)/6_final.v EQ_ROUTED_DIR=$(EQ_DIR)/revb_routed \
	    EQ_ROUTED_REF=$(REVB_EQ_REF) EQ_ROUTED_SYNTH=$(REVB_SYNTH_DIR)/$(TOP).v \
	    EQ_ROUTED_STAGES=$(REVB_SYNTH_DIR)/stages

# ============================================================================
# Scan shift
# ============================================================================

# The chain lengths come from the trace of the layout script, which counts
# the flag flop in its chain.
revb_scan: SIM_DIR := $(REVB_DIR)/sim
revb_scan:
	@test -f $(REVB_DIR)/sim/scan_chains.svh || { echo "revb_scan: run revb_layout first"; exit 1; }
	$(call poppy_run,scan_shift_tb,$(SCAN_BENCH),$(REVB_DIR)/6_final.v,$(REVB_DIR)/sim/scan_shift.log)
	$(call expect_pass,$(REVB_DIR)/sim/scan_shift.log,SCAN SHIFT PASS)

# ============================================================================
# Reset X check
# ============================================================================

# Control outputs of revision B's routed netlist known after reset, the flag
# flop included.
.PHONY: revb_xprop
revb_xprop: SIM_DIR := $(REVB_DIR)/sim
revb_xprop:
	@test -f $(REVB_DIR)/6_final.v || { echo "revb_xprop: run revb_layout first"; exit 1; }
	$(call poppy_run,xprop_tb,$(XPROP_BENCH),$(REVB_DIR)/6_final.v,$(REVB_DIR)/sim/xprop.log)
	$(call expect_pass,$(REVB_DIR)/sim/xprop.log,XPROP PASS)
