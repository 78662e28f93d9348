# ----------------------------------------------------------------------------
# flow.mk  Physical flow from synthesis through global placement
# ----------------------------------------------------------------------------

include flow/config.mk

FLOW_EXPORTS = DESIGN_NAME RTL_FILE_LIST FLOW_DIR NUM_THREADS BLT_ENTRIES \
               TECH_LEF STDCELL_LEF SRAM_LEFS STDCELL_SLOW_LIB SRAM_SLOW_LIBS \
               DONT_USE_CELLS ABC_DELAY_PS SCAN_FLOP PLAIN_FLOP SCAN_ENABLE_PORT \
               SYNC_MODULES TIE_HIGH TIE_LOW FLOW_SDC MODE_SDCS \
               CORE_UTILIZATION CORE_ASPECT DIE_MARGIN LANE_CHANNEL MACRO_HALO \
               MIN_BAR_HEIGHT MIN_CORRIDOR WAY_PATTERN WAY_MASTER PRT_MASTER \
               PIN_LAYER_SIDES PIN_LAYER_TOP PIN_MIN_DISTANCE \
               SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT \
               RAIL_WIDTH STRAP5_WIDTH STRAP5_PITCH TOP1_WIDTH TOP1_PITCH \
               PLACE_DENSITY REGION_DENSITY SETUP_MARGIN
export $(FLOW_EXPORTS)

OPENROAD     = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS        = yosys -q
RTL_SOURCES  = $(shell cat $(RTL_FILE_LIST) 2>/dev/null)
CONSTRAINTS  = $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn place flow-ci flow-checks floorplan-check floorplan-check-bad FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs and settings changes,
# so that a touched but unchanged file rebuilds nothing.
define stamp
	@mkdir -p $(FLOW_DIR)
	@{ cat $(1) | md5sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,flow/config.mk flow/synth.tcl flow/flop_map.v $(RTL_FILE_LIST) $(RTL_SOURCES),$(BLT_ENTRIES) $(RTL_FILE_LIST))

$(FLOW_DIR)/floorplan.stamp: FORCE
	$(call stamp,flow/config.mk flow/platform.tcl flow/floorplan.tcl $(CONSTRAINTS),)

$(FLOW_DIR)/pdn.stamp: FORCE
	$(call stamp,flow/config.mk flow/platform.tcl flow/pdn.tcl,)

$(FLOW_DIR)/place.stamp: FORCE
	$(call stamp,flow/config.mk flow/platform.tcl flow/regions.tcl flow/place.tcl flow/image.tcl $(CONSTRAINTS),)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@test -s $(RTL_FILE_LIST) || { echo "no RTL file list $(RTL_FILE_LIST)"; exit 1; }
	/usr/bin/time -f "synth %e s" -o $(FLOW_DIR)/1_synth.time \
	  $(YOSYS) -l $(FLOW_DIR)/1_synth.log -c flow/synth.tcl
	@cat $(FLOW_DIR)/1_synth_cells.txt

floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/floorplan.stamp
	/usr/bin/time -f "floorplan %e s" -o $(FLOW_DIR)/2_floorplan.time \
	  $(OPENROAD) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl

pdn: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn.stamp
	/usr/bin/time -f "pdn %e s" -o $(FLOW_DIR)/3_pdn.time \
	  $(OPENROAD) -log $(FLOW_DIR)/3_pdn.log flow/pdn.tcl

place: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb $(FLOW_DIR)/place.stamp
	/usr/bin/time -f "place %e s" -o $(FLOW_DIR)/4_place.time \
	  $(OPENROAD) -log $(FLOW_DIR)/4_place.log flow/place.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) \
	  -log $(FLOW_DIR)/4_place_image.log flow/image.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

flow-checks: $(FLOW_DIR)/4_place.odb
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	  CHECK_SDC=$$sdc $(OPENROAD) -log $(FLOW_DIR)/checks_$$(basename $$sdc .sdc).log flow/checks.tcl; \
	done

floorplan-check: $(FLOW_DIR)/4_place.odb
	$(OPENROAD) -log $(FLOW_DIR)/floorplan_check.log tests/floorplan_check.tcl

# The check must reject a settings file that routes signals on TopMetal1.
floorplan-check-bad: $(FLOW_DIR)/4_place.odb
	@if SETTINGS=tests/cases/floorplan_wrong_layer.mk \
	    $(OPENROAD) -log $(FLOW_DIR)/floorplan_check_bad.log tests/floorplan_check.tcl; then \
	  echo "floorplan check passed a bad input"; exit 1; \
	else \
	  echo "floorplan check rejected the bad input, as it must"; \
	fi

flow-ci: flow-checks floorplan-check floorplan-check-bad
