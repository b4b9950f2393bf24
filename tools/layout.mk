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
FLOORPLAN_CHECK := $(MAKE) check_floorplan floorplan_limit_case

.PHONY: floorplan place_global place clock route final gds check_floorplan floorplan_limit_case layout_picture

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
# Checks and pictures
# ============================================================================

check_floorplan: $(LAYOUT_DIR)/2_place.odb
	CHECK_LAYOUT=$< laypnr -exit scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/check_floorplan.log

# The floorplan must stop on a netlist above the starting utilization limit.
FLOORPLAN_CASE_DIR := build/floorplan_limit

floorplan_limit_case: $(LAYOUT_NETLIST)
	rm -rf $(FLOORPLAN_CASE_DIR) && mkdir -p $(FLOORPLAN_CASE_DIR)
	python3 tests/cases/floorplan_limit/add_cells.py --netlist $< --out $(FLOORPLAN_CASE_DIR)/$(TOP).v
	@status=0; \
	NETLIST=$(FLOORPLAN_CASE_DIR)/$(TOP).v SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(FLOORPLAN_CASE_DIR) \
	    laypnr -exit flow/floorplan.tcl > $(FLOORPLAN_CASE_DIR)/1_floorplan.log 2>&1 || status=$$?; \
	grep 'starting utilization' $(FLOORPLAN_CASE_DIR)/1_floorplan.log; \
	if [ $$status -ne 0 ] && grep -q '^ERROR: starting utilization .* exceeds the limit' $(FLOORPLAN_CASE_DIR)/1_floorplan.log \
	    && [ ! -e $(FLOORPLAN_CASE_DIR)/1_floorplan.odb ]; then \
	    echo "floorplan_limit_case: the floorplan stopped as it must"; \
	else \
	    echo "FAIL: the floorplan took a netlist above the utilization limit, see $(FLOORPLAN_CASE_DIR)/1_floorplan.log"; exit 1; \
	fi

layout_picture: $(LAYOUT_DIR)/6_final.png $(LAYOUT_DIR)/2_place.png

$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.def flow/picture.py
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_SIZE=1000x700 PICTURE_ROUTED=1 klayout -zz -r flow/picture.py

$(LAYOUT_DIR)/2_place.png: $(PLACED_DEF) flow/picture.py
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) klayout -zz -r flow/picture.py

# ============================================================================
# Figures of the final layout
# ============================================================================

# Pictures and clock figures of one run, named by RUN. The clock figures read
# the parasitics of the sign-off run of the same database.
FIGURES_DIR      := build/figures
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)/parasitics

.PHONY: clock_report layout_figures

clock_report: $(LAYOUT_DIR)/6_final.odb
	mkdir -p $(FIGURES_DIR)
	for corner in slow fast; do \
	    spef=$(SIGNOFF_PARASITICS)/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ).spef; \
	    test -f $$spef || { echo "clock_report: no $$spef, run the sign-off first"; exit 1; }; \
	    CLOCK_REPORT_DB=$< CLOCK_REPORT_OUT=$(FIGURES_DIR) CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_SPEF=$$spef CLOCK_REPORT_THREADS=$(THREADS) \
	        laypnr -exit scripts/clock_report.tcl 2>&1 | tee $(FIGURES_DIR)/clock_$$corner.log; \
	done

layout_figures: $(LAYOUT_DIR)/3_cts.odb $(LAYOUT_DIR)/6_final.def
	@test -n "$(RUN)" || { echo "layout_figures: name the run, e.g. RUN=5"; exit 1; }
	mkdir -p $(FIGURES_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) CONGESTION_DIR=$(FIGURES_DIR)/congestion \
	    laypnr -exit flow/congestion_dump.tcl 2>&1 | tee $(FIGURES_DIR)/congestion.log
	$(PYTHON_EXE) flow/picture_units.py --def $(LAYOUT_DIR)/6_final.def --run $(RUN) --out-dir runs
	$(PYTHON_EXE) flow/picture_congestion.py --def $(LAYOUT_DIR)/3_cts.def \
	    --tiles $(FIGURES_DIR)/congestion/tiles.tsv --run $(RUN) --out-dir runs
	$(PYTHON_EXE) flow/picture_clock.py --def $(LAYOUT_DIR)/6_final.def --run $(RUN) --out-dir runs

# ============================================================================
# Timing correlation
# ============================================================================

# The 100 worst setup endpoints of the sign-off run of the same database,
# read by the flow's extraction and by the sign-off's parasitics, compared
# term by term. The sign-off's own endpoint table is the reference.
CORRELATION_SIGNOFF ?= build/signoff/$(TOP)
CORRELATION_DIR     ?= build/correlation
CORRELATION_CORNER  := slow_1p08V_125C

.PHONY: timing_correlation

timing_correlation:
	test -f $(LAYOUT_DIR)/6_final.odb || { echo "timing_correlation: no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	test -f $(CORRELATION_SIGNOFF)/timing/func/$(CORRELATION_CORNER)/sta.tsv || { echo "timing_correlation: no sign-off timing in $(CORRELATION_SIGNOFF)"; exit 1; }
	test -f $(CORRELATION_SIGNOFF)/parasitics/$(CORRELATION_CORNER).spef || { echo "timing_correlation: no sign-off parasitics in $(CORRELATION_SIGNOFF)"; exit 1; }
	mkdir -p $(CORRELATION_DIR)
	awk -F'\t' '$$1 == "slack" && $$2 == "max" && ($$3 == "setup" || $$3 == "output setup") { print $$5 "\t" $$6 }' \
	    $(CORRELATION_SIGNOFF)/timing/func/$(CORRELATION_CORNER)/sta.tsv | sort -g | awk 'NR <= 100' | cut -f2 > $(CORRELATION_DIR)/endpoints.txt
	for reading in flow signoff; do \
	    parasitics=$$( [ $$reading = flow ] && echo flow || echo $(abspath $(CORRELATION_SIGNOFF))/parasitics/$(CORRELATION_CORNER).spef ); \
	    LAYOUT_DIR=$(LAYOUT_DIR) CORRELATION_STAGE=6_final CORRELATION_THREADS=$(THREADS) CORRELATION_COUNT=100 \
	    CORRELATION_ENDPOINTS=$(CORRELATION_DIR)/endpoints.txt CORRELATION_OUT=$(CORRELATION_DIR)/$$reading \
	    CORRELATION_PARASITICS=$$parasitics laypnr -exit scripts/timing_correlation.tcl > $(CORRELATION_DIR)/$$reading.log 2>&1 \
	        || { tail -n 20 $(CORRELATION_DIR)/$$reading.log; exit 1; }; \
	done
	python3 scripts/timing_correlation.py --label flow \
	    --reference $(CORRELATION_SIGNOFF)/timing/func/$(CORRELATION_CORNER)/sta.tsv \
	    --endpoints $(CORRELATION_DIR)/endpoints.txt \
	    --signoff $(CORRELATION_DIR)/signoff/paths.rpt --flow $(CORRELATION_DIR)/flow/paths.rpt \
	    --flow-endpoints $(CORRELATION_DIR)/flow/endpoints.tsv > $(CORRELATION_DIR)/comparison.tsv \
	    || { grep -v '^u_\|^[a-z_]*\[' $(CORRELATION_DIR)/comparison.tsv | tail -n 20; exit 1; }
	grep '^#\|^PASS' $(CORRELATION_DIR)/comparison.tsv
