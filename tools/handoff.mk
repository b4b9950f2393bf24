# ============================================================================
# handoff.mk
# Hand-off views of both revisions (laypnr)
# ============================================================================

HANDOFF_DIR       := build/handoff
HANDOFF_CORNERS   := slow typ fast
HANDOFF_SDC       := constraints/func.sdc
HANDOFF_REVA_FROM ?= build/layout
HANDOFF_REVB_FROM ?= build/revb

.PHONY: handoff handoff_reva handoff_revb views

# Both revisions run one after the other, since each session takes its own
# four threads.
.NOTPARALLEL: handoff
handoff: handoff_reva handoff_revb

handoff_reva: HANDOFF_FROM     = $(HANDOFF_REVA_FROM)
handoff_reva: HANDOFF_REVISION = A
handoff_reva: HANDOFF_EXTRA    =
handoff_revb: HANDOFF_FROM     = $(HANDOFF_REVB_FROM)
handoff_revb: HANDOFF_REVISION = B
handoff_revb: HANDOFF_EXTRA    = spares_used.tsv

handoff_reva: $(HANDOFF_REVA_FROM)/6_final.odb $(HANDOFF_REVA_FROM)/6_final.gds
handoff_revb: $(HANDOFF_REVB_FROM)/6_final.odb $(HANDOFF_REVB_FROM)/6_final.gds

# ============================================================================
# Views
# ============================================================================

# Each corner's timing view is written by a laypnr session of its own. The
# typical session also writes the abstract and the netlists, which the
# script then finishes and checks against the pin order.
handoff_reva handoff_revb: handoff_%:
	rm -rf $(HANDOFF_DIR)/$* && mkdir -p $(HANDOFF_DIR)/$*/work
	grep -v '^set_driving_cell' $(HANDOFF_SDC) > $(HANDOFF_DIR)/$*/work/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/$* LAYOUT_DIR=$(HANDOFF_FROM) \
	        laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/$*/work/$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/$*/work/$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff_views.py lef $(HANDOFF_DIR)/$*/work/abstract.lef \
	    --out $(HANDOFF_DIR)/$*/$(TOP).lef --pins $(HANDOFF_DIR)/$*/$(TOP)_pins.txt \
	    --stripes $(HANDOFF_DIR)/$*/work/stripes.txt --pin-order doc/pin_order.rst \
	    --revision $(HANDOFF_REVISION)
	python3 scripts/handoff_views.py liberty $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$*/work/$(TOP)_%.lib) \
	    --out-dir $(HANDOFF_DIR)/$* --pin-order doc/pin_order.rst --revision $(HANDOFF_REVISION)
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/$*/
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_DIR)/$*/$(TOP).gds
	$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA:%=$(HANDOFF_FROM)/%) $(HANDOFF_DIR)/$*/)
	ls -l $(HANDOFF_DIR)/$*

# ============================================================================
# Committed views
# ============================================================================

# The abstract and the slow and fast timing views of each revision are
# committed under views/, where sign-off compares them with a fresh build.
views:
	for revision in reva revb; do \
	    mkdir -p views/$$revision; \
	    cp $(addprefix $(HANDOFF_DIR)/$$revision/$(TOP),.lef _slow.lib _fast.lib) views/$$revision/; \
	done
