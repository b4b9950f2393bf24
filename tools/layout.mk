# ============================================================================
# layout.mk
# Layout stage rules (laypnr)
# ============================================================================

LAYOUT_DIR     := build/layout
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC     := constraints/func.sdc
LAYPNR_VERSION := $(shell laypnr --version 2>/dev/null)

LAYOUT_ENV    := NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR)
LAYOUT_COMMON := flow/settings.tcl flow/lib.tcl flow/setup.tcl tools/layout_commands.tcl $(LAYOUT_SDC) /opt/signoff/sdc.tcl

# names that the top-level Makefile reads
PLACE_TARGET    := place
PLACED_DEF      := $(LAYOUT_DIR)/2_place.def
PLACED_NETLIST  := $(LAYOUT_DIR)/2_place.v
FLOORPLAN_CHECK := $(MAKE) check_floorplan

.PHONY: floorplan place_global place clock route final gds handoff check_floorplan layout_picture

floorplan:    $(LAYOUT_DIR)/1_floorplan.odb
place_global: $(LAYOUT_DIR)/2_1_global_place.odb
place:        $(LAYOUT_DIR)/2_place.odb
clock:        $(LAYOUT_DIR)/3_cts.odb
route:        $(LAYOUT_DIR)/5_route.odb
final:        $(LAYOUT_DIR)/6_final.odb
gds:          $(LAYOUT_DIR)/6_final.gds

# ============================================================================
# Stages
# ============================================================================

# Each stamp holds the sums of the stage's scripts and of the stamp before it,
# so a stage runs again only when something upstream of it changed.

$(LAYOUT_DIR)/1_floorplan.sha256: FORCE
	$(call content_stamp,$(LAYOUT_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl doc/pin_order.rst $(LAYOUT_NETLIST),$(LAYPNR_VERSION))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256 | $(LAYOUT_NETLIST)
	$(LAYOUT_ENV) laypnr -exit flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_1_global_place.sha256: $(LAYOUT_DIR)/1_floorplan.sha256 FORCE
	$(call content_stamp,$(LAYOUT_COMMON) flow/global_place.tcl flow/scan.tcl flow/spares.tcl $<,$(LAYPNR_VERSION))

$(LAYOUT_DIR)/2_1_global_place.odb: $(LAYOUT_DIR)/2_1_global_place.sha256 | $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_ENV) laypnr -exit flow/global_place.tcl 2>&1 | tee $(LAYOUT_DIR)/2_1_global_place.log

$(LAYOUT_DIR)/2_place.sha256: $(LAYOUT_DIR)/2_1_global_place.sha256 FORCE
	$(call content_stamp,$(LAYOUT_COMMON) flow/place.tcl $<,$(LAYPNR_VERSION))

$(LAYOUT_DIR)/2_place.odb: $(LAYOUT_DIR)/2_place.sha256 | $(LAYOUT_DIR)/2_1_global_place.odb
	$(LAYOUT_ENV) laypnr -exit flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/2_place.log

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/2_place.odb ;

$(LAYOUT_DIR)/3_cts.sha256: $(LAYOUT_DIR)/2_place.sha256 FORCE
	$(call content_stamp,$(LAYOUT_COMMON) flow/clock.tcl $<,$(LAYPNR_VERSION))

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.sha256 | $(LAYOUT_DIR)/2_place.odb
	$(LAYOUT_ENV) laypnr -exit flow/clock.tcl 2>&1 | tee $(LAYOUT_DIR)/3_cts.log

$(LAYOUT_DIR)/5_route.sha256: $(LAYOUT_DIR)/3_cts.sha256 FORCE
	$(call content_stamp,$(LAYOUT_COMMON) flow/route.tcl $<,$(LAYPNR_VERSION))

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha256 | $(LAYOUT_DIR)/3_cts.odb
	$(LAYOUT_ENV) laypnr -exit flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/5_route.log

$(LAYOUT_DIR)/6_final.sha256: $(LAYOUT_DIR)/5_route.sha256 FORCE
	$(call content_stamp,$(LAYOUT_COMMON) flow/final.tcl $<,$(LAYPNR_VERSION))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha256 | $(LAYOUT_DIR)/5_route.odb
	$(LAYOUT_ENV) laypnr -exit flow/final.tcl 2>&1 | tee $(LAYOUT_DIR)/6_final.log

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb ;

# ============================================================================
# GDS
# ============================================================================

KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.__version__)' 2>/dev/null)

$(LAYOUT_DIR)/6_final.gds.sha256: $(LAYOUT_DIR)/6_final.sha256 FORCE
	$(call content_stamp,flow/stream_gds.py $<,$(KLAYOUT_VERSION))

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.gds.sha256 | $(LAYOUT_DIR)/6_final.odb
	STREAM_DEF=$(LAYOUT_DIR)/6_final.def STREAM_GDS=$@ $(PYTHON_EXE) flow/stream_gds.py 2>&1 | tee $(LAYOUT_DIR)/6_final.gds.log

# ============================================================================
# Hand-off views
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := slow typ fast

# Each corner's timing view is written by a session of its own.
handoff: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.gds
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/work
	grep -v '^set_driving_cell' $(LAYOUT_SDC) > $(HANDOFF_DIR)/work/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	        laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/work/$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/work/$$corner.log; exit 1; }; \
	done
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	cp $(LAYOUT_DIR)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(LAYOUT_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	ls -l $(HANDOFF_DIR)

# ============================================================================
# Checks and pictures
# ============================================================================

check_floorplan: $(LAYOUT_DIR)/2_place.odb
	CHECK_LAYOUT=$< laypnr -exit scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/check_floorplan.log

layout_picture: $(LAYOUT_DIR)/6_final.png $(LAYOUT_DIR)/2_place.png

$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.def flow/picture.py
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_SIZE=1000x700 PICTURE_ROUTED=1 klayout -zz -r flow/picture.py

$(LAYOUT_DIR)/2_place.png: $(PLACED_DEF) flow/picture.py
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) klayout -zz -r flow/picture.py
