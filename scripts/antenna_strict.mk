# ============================================================================
# antenna_strict.mk
# The kit's antenna rules without diode or driver credit
# ============================================================================

ANTENNA_DECKS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS      ?= $(LAYOUT_DIR)/6_final.gds
ANTENNA_DIR      ?= build/antenna_strict
ANTENNA_THREADS  ?= 2
ANTENNA_CASE_DIR := $(ANTENNA_DIR)/case

.PHONY: antenna_strict antenna_strict_case

# The kit's deck counts a gate as protected when its net reaches a diode or
# a driver at any layer, also one that only a higher metal joins. The copy
# made here at run time credits neither, so each gate's ratio is judged on
# the metal that the lower layers alone give it. The deck stays in the kit.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	    -e 's/{ var =>/{ "d" => diode, var =>/' \
	    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" -eq 4 || { echo "FAIL: the deck's lines have changed, edit not applied"; exit 1; }
	mv $@.tmp $@

# Usage: $(call antenna_run,GDS,TOP,REPORT)
# The deck takes a relative report path from the GDS's folder.
define antenna_run
	@rm -f $(3)
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)) \
	    -rd threads=$(ANTENNA_THREADS) -rd log=$(abspath $(3:.lyrdb=.deck.log)) > $(3:.lyrdb=.log) 2>&1
	@test -s $(3) || { echo "FAIL: no report $(3)"; exit 1; }
endef

# A plate on an inverter's input must be flagged, the bare inverter not.
antenna_strict_case: $(ANTENNA_DIR)/strict.drc
	@mkdir -p $(ANTENNA_CASE_DIR)
	$(PYTHON_EXE) tests/cases/gds/antenna_plate.py $(ANTENNA_CASE_DIR)/plate.gds
	$(PYTHON_EXE) tests/cases/gds/antenna_plate.py --no-plate $(ANTENNA_CASE_DIR)/clean.gds
	$(call antenna_run,$(ANTENNA_CASE_DIR)/plate.gds,antenna_case,$(ANTENNA_CASE_DIR)/plate.lyrdb)
	$(call antenna_run,$(ANTENNA_CASE_DIR)/clean.gds,antenna_case,$(ANTENNA_CASE_DIR)/clean.lyrdb)
	@test "$$(grep -c '<item>' $(ANTENNA_CASE_DIR)/plate.lyrdb)" -gt 0 || { echo "FAIL: the plate went unseen"; exit 1; }
	@test "$$(grep -c '<item>' $(ANTENNA_CASE_DIR)/clean.lyrdb)" -eq 0 || { echo "FAIL: markers on the bare inverter"; exit 1; }
	@echo "antenna case: $$(grep -c '<item>' $(ANTENNA_CASE_DIR)/plate.lyrdb) markers with the plate, none without"

antenna_strict: antenna_strict_case
	@test -f $(ANTENNA_GDS) || { echo "FAIL: $(ANTENNA_GDS) not found"; exit 1; }
	$(call antenna_run,$(ANTENNA_GDS),$(TOP),$(ANTENNA_DIR)/$(TOP).lyrdb)
	@markers=$$(grep -c '<item>' $(ANTENNA_DIR)/$(TOP).lyrdb || true); \
	if [ "$$markers" -ne 0 ]; then echo "FAIL: $$markers antenna markers in $(ANTENNA_DIR)/$(TOP).lyrdb"; exit 1; fi
	@echo "ANTENNA STRICT PASS: no marker on $(ANTENNA_GDS)"
