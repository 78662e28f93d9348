# ----------------------------------------------------------------------------
# flow.mk  Physical flow from synthesis through global placement
# ----------------------------------------------------------------------------

include flow/config.mk

FLOW_EXPORTS = DESIGN_NAME RTL_FILE_LIST FLOW_DIR NUM_THREADS BLT_ENTRIES \
               TECH_LEF STDCELL_LEF SRAM_LEFS STDCELL_SLOW_LIB SRAM_SLOW_LIBS \
               STDCELL_FAST_LIB SRAM_FAST_LIBS \
               DONT_USE_CELLS ABC_DELAY_PS SCAN_FLOP PLAIN_FLOP SCAN_ENABLE_PORT \
               SYNTH_UNITS SYNC_MODULES CLOCK_GATE_MIN TIE_HIGH TIE_LOW FLOW_SDC MODE_SDCS \
               CORE_WIDTH CORE_HEIGHT DIE_MARGIN_X DIE_MARGIN_Y MACRO_HALO \
               MIN_BAR_HEIGHT MIN_CHANNEL RING_CHANNEL WAY_PATTERN WAY_MASTER PRT_MASTER \
               PIN_LAYER_SIDES PIN_LAYER_TOP PIN_MIN_DISTANCE PIN_SOURCE \
               SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT \
               RAIL_WIDTH TOP1_WIDTH TOP1_STRAPS_PER_PAIR TOP1_VDD_OFFSET STRAP5_WIDTH STRAP5_OFFSETS WAY_VIA_ROWS \
               PLACE_DENSITY REGION_DENSITY CHANNEL_UNITS SEED_DENSITY_PENALTY SETUP_MARGIN ESTIMATE_RC
export $(FLOW_EXPORTS) PLAN_UTILIZATION

OPENROAD     = openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS        = yosys -q
RTL_SOURCES  = $(shell cat $(RTL_FILE_LIST) 2>/dev/null)
CONSTRAINTS  = $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn place cts grt route eco skew resize final gds flow-ci flow-checks floorplan-check floorplan-check-bad pdn-check-bad FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs and settings changes,
# so that a touched but unchanged file rebuilds nothing. Each stage hashes
# its own scripts and the values of its own settings; a change upstream
# reaches it through the newer checkpoint.
define stamp
	@mkdir -p $(FLOW_DIR)
	@{ cat $(1) | md5sum; echo '$(foreach name,$(2),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The estimate's RC file, where one is set, counts as part of the platform.
PLATFORM_FILES     = flow/platform.tcl $(ESTIMATE_RC)

SYNTH_SETTINGS     = DESIGN_NAME RTL_FILE_LIST BLT_ENTRIES STDCELL_SLOW_LIB SRAM_SLOW_LIBS DONT_USE_CELLS \
                     ABC_DELAY_PS SCAN_FLOP PLAIN_FLOP SCAN_ENABLE_PORT SYNTH_UNITS SYNC_MODULES CLOCK_GATE_MIN TIE_HIGH TIE_LOW
FLOORPLAN_SETTINGS = TECH_LEF STDCELL_LEF SRAM_LEFS FLOW_SDC CORE_WIDTH CORE_HEIGHT DIE_MARGIN_X DIE_MARGIN_Y \
                     MACRO_HALO MIN_BAR_HEIGHT MIN_CHANNEL RING_CHANNEL WAY_PATTERN WAY_MASTER PRT_MASTER \
                     PIN_LAYER_SIDES PIN_LAYER_TOP PIN_MIN_DISTANCE PIN_SOURCE SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT
PDN_SETTINGS       = RAIL_WIDTH TOP1_WIDTH TOP1_STRAPS_PER_PAIR TOP1_VDD_OFFSET STRAP5_WIDTH STRAP5_OFFSETS WAY_VIA_ROWS
PLACE_SETTINGS     = PLACE_DENSITY REGION_DENSITY CHANNEL_UNITS SEED_DENSITY_PENALTY SETUP_MARGIN SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH TIE_HIGH TIE_LOW PLACE_AT_LOADS
CTS_SETTINGS       = STDCELL_FAST_LIB SRAM_FAST_LIBS CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE \
                     CTS_SINK_BUFFER CTS_TREE_BUFFER CTS_DUMMY_LOADS CTS_GATE_GROUP CTS_BUFFER_LOADS CTS_WIRE_CAPACITANCE \
                     CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE SRAM_CLOCK_ADVANCE HOLD_MARGIN SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH
GRT_SETTINGS       = ROUTE_ADJUSTMENTS GRT_TOP_LAYER WAY_ROUTE_ADJUSTMENTS FILL_CELLS GRT_ITERATIONS \
                     GRT_REPAIR GRT_SETUP_MARGIN GRT_SETUP_OPTIONS GRT_CHAIN_LIMIT HOLD_MARGIN SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH
ECO_SETTINGS       = ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_OPTIONS ECO_REPAIR_PASSES ECO_MAX_SHIFT ECO_MACRO_OUTPUT_CAP ECO_MACRO_OUTPUT_BUFFER \
                     DONT_USE_CELLS RCX_RULES RC_SCALE \
                     DRT_END_ITERATION ANTENNA_ROUNDS FILL_CELLS ROUTE_ADJUSTMENTS GRT_TOP_LAYER GRT_ITERATIONS SIGNAL_LAYERS CLOCK_LAYERS
SKEW_SETTINGS      = STDCELL_TYP_LIB SRAM_TYP_LIBS CLOCK_SLEW_LIMIT CLOCK_SLEW_MARGIN SKEW_RETAP_BRANCH SKEW_RETAP_SPAN CLOCK_FANOUT_LIMIT CTS_TREE_BUFFER CTS_BUFFERS SKEW_CLOCK SKEW_SRAM_LEAD SKEW_SRAM_TOLERANCE SKEW_WINDOW SKEW_SETUP_MARGIN SKEW_HOLD_MARGIN SKEW_MIN_DELAY SKEW_MAX_STAGES SKEW_BUFFERS SKEW_OVERSHOOT SKEW_PASSES SKEW_MAX_PATHS \
                     DONT_USE_CELLS RCX_RULES RC_SCALE \
                     DRT_END_ITERATION ANTENNA_ROUNDS FILL_CELLS ROUTE_ADJUSTMENTS GRT_TOP_LAYER SIGNAL_LAYERS CLOCK_LAYERS
CLOSE_SETTINGS     = STDCELL_TYP_LIB SRAM_TYP_LIBS CLOCK_SLEW_LIMIT CLOCK_SLEW_MARGIN CLOSE_ROUND CLOSE_BUFFERS CLOSE_MAX_DISTANCE CLOSE_PAD_SETUP SKEW_CLOCK SKEW_SETUP_MARGIN SKEW_HOLD_MARGIN SKEW_MAX_STAGES SKEW_PASSES SKEW_MAX_PATHS
FINAL_SETTINGS     = RCX_RULES RC_SCALE STDCELL_TYP_LIB SRAM_TYP_LIBS CLOCK_SLEW_LIMIT

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,flow/synth.tcl flow/flop_map.v $(RTL_FILE_LIST) $(RTL_SOURCES),$(SYNTH_SETTINGS))

# The signal pins of PIN_SOURCE, the only part of it that the floorplan reads
$(FLOW_DIR)/pin_source.txt: FORCE $(PIN_SOURCE)
	@mkdir -p $(FLOW_DIR)
	@if [ -n "$(PIN_SOURCE)" ]; then \
	  PIN_LIST=$@.new $(OPENROAD) flow/pin_source.tcl > $(FLOW_DIR)/pin_source.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/pin_source.log; exit 1; }; \
	else : > $@.new; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# With PIN_SOURCE empty the stamp's inputs are the floorplan's alone; with
# it set they are its pin listing, whatever the database's path.
PIN_STAMP = $(if $(PIN_SOURCE),flow/pin_source.tcl $(FLOW_DIR)/pin_source.txt)
$(FLOW_DIR)/floorplan.stamp: FORCE $(PIN_STAMP)
	$(call stamp,$(PLATFORM_FILES) flow/floorplan.tcl $(CONSTRAINTS) $(PIN_STAMP),$(if $(PIN_SOURCE),$(filter-out PIN_SOURCE,$(FLOORPLAN_SETTINGS)),$(FLOORPLAN_SETTINGS)))

$(FLOW_DIR)/pdn.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/pdn.tcl,$(PDN_SETTINGS))

$(FLOW_DIR)/place.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/regions.tcl flow/place.tcl flow/scan.tcl flow/ways.tcl flow/sides.tcl $(CONSTRAINTS),$(PLACE_SETTINGS))

$(FLOW_DIR)/cts.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/cts.tcl flow/gates.tcl flow/ways.tcl $(CONSTRAINTS),$(CTS_SETTINGS))

$(FLOW_DIR)/grt.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/global_route.tcl flow/ways.tcl flow/chains.tcl flow/congestion_bins.py,$(GRT_SETTINGS))

$(FLOW_DIR)/route.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/routing.tcl flow/detail_route.tcl,DRT_END_ITERATION ANTENNA_ROUNDS FILL_CELLS)

$(FLOW_DIR)/eco.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/routing.tcl flow/extraction.tcl flow/eco_extract.tcl flow/eco.tcl,$(ECO_SETTINGS))

$(FLOW_DIR)/skew.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/routing.tcl flow/extraction.tcl flow/skew_plan.tcl flow/skew.tcl flow/clock_slew.tcl,$(SKEW_SETTINGS))

# The closing's scripts and settings count only where it is set, so that
# a level without it keeps its stamp.
$(FLOW_DIR)/resize.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/routing.tcl flow/extraction.tcl flow/eco_extract.tcl flow/eco.tcl $(if $(SKEW_CLOSE),flow/skew.tcl flow/skew_close.tcl flow/clock_slew.tcl),$(ECO_SETTINGS) RESIZE_ROUND RESIZE_SETUP_MARGIN $(if $(filter-out $(ECO_MAX_SHIFT),$(RESIZE_MAX_SHIFT)),RESIZE_MAX_SHIFT) $(if $(SKEW_CLOSE),SKEW_CLOSE $(CLOSE_SETTINGS)))

$(FLOW_DIR)/final.stamp: FORCE
	$(call stamp,$(PLATFORM_FILES) flow/extraction.tcl flow/final.tcl flow/clock_slew.tcl,$(FINAL_SETTINGS))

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

cts: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/cts.stamp
	/usr/bin/time -f "cts %e s" -o $(FLOW_DIR)/5_cts.time \
	  env STAGE_CORNERS="slow fast" $(OPENROAD) -log $(FLOW_DIR)/5_cts.log flow/cts.tcl

grt: $(FLOW_DIR)/6_1_grt.odb
$(FLOW_DIR)/6_1_grt.odb: $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/grt.stamp
	/usr/bin/time -f "grt %e s" -o $(FLOW_DIR)/6_1_grt.time \
	  env STAGE_CORNERS="slow fast" $(OPENROAD) -log $(FLOW_DIR)/6_1_grt.log flow/global_route.tcl
	python3 flow/congestion_bins.py $(FLOW_DIR)/6_1_congestion.rpt $(FLOW_DIR)/6_1_regions.txt \
	  > $(FLOW_DIR)/6_1_congestion_bins.txt

route: $(FLOW_DIR)/6_2_route.odb
$(FLOW_DIR)/6_2_route.odb: $(FLOW_DIR)/6_1_grt.odb $(FLOW_DIR)/route.stamp
	/usr/bin/time -f "route %e s" -o $(FLOW_DIR)/6_2_route.time \
	  $(OPENROAD) -log $(FLOW_DIR)/6_2_route.log flow/detail_route.tcl

# ECO_ROUNDS rounds, each extracting its input in a session of its own and
# repairing it; a round that finds the margins met ends the stage. A round
# after the first whose incremental global route overflows (GRT-0116, which
# stopped Rev A's third round in run route-r35 with six cells changed) is
# discarded and ends the stage with the round before it; the rounds'
# report says so.
eco: $(FLOW_DIR)/6_3_eco.odb
$(FLOW_DIR)/6_3_eco.odb: $(FLOW_DIR)/6_2_route.odb $(FLOW_DIR)/eco.stamp
	@rm -f $(FLOW_DIR)/6_3_eco_*.odb $(FLOW_DIR)/6_3_eco.time
	@echo "$(ECO_ROUNDS) rounds" > $(FLOW_DIR)/6_3_eco_rounds.txt
	in=$(FLOW_DIR)/6_2_route.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_IN=$$in ECO_ROUND=$$round STAGE_CORNERS="slow fast" \
	    $(OPENROAD) -log $(FLOW_DIR)/6_3_eco_$${round}_extract.log flow/eco_extract.tcl || exit 1; \
	  if ! ECO_IN=$$in ECO_ROUND=$$round ECO_OUT=$(FLOW_DIR)/6_3_eco_$$round.odb STAGE_CORNERS="slow fast" \
	    /usr/bin/time -f "eco round $$round %e s" -a -o $(FLOW_DIR)/6_3_eco.time \
	    $(OPENROAD) -log $(FLOW_DIR)/6_3_eco_$$round.log flow/eco.tcl; then \
	    if [ $$round -gt 1 ] && grep -q 'GRT-0116' $(FLOW_DIR)/6_3_eco_$$round.log; then \
	      echo "round $$round discarded: its incremental global route overflowed (GRT-0116); the stage keeps round $$((round - 1))" \
	        >> $(FLOW_DIR)/6_3_eco_rounds.txt; \
	      break; \
	    fi; \
	    exit 1; \
	  fi; \
	  in=$(FLOW_DIR)/6_3_eco_$$round.odb; \
	  if tail -n1 $(FLOW_DIR)/6_3_eco_rounds.txt | grep -q '^no repair'; then break; fi; \
	done; \
	cp $$in $@
	@cat $(FLOW_DIR)/6_3_eco_rounds.txt

# The clock arrival ECO: a plan at the slow corner alone, then the edits and
# the routing of the changed nets with the slow, fast and typical corners
# loaded (the last for the clock pins' slew)
skew: $(FLOW_DIR)/6_4_skew.odb
$(FLOW_DIR)/6_4_skew.odb: $(FLOW_DIR)/6_3_eco.odb $(FLOW_DIR)/skew.stamp
	@rm -f $(FLOW_DIR)/6_4_skew.time
	SKEW_IN=$(FLOW_DIR)/6_3_eco.odb \
	  $(OPENROAD) -log $(FLOW_DIR)/6_4_skew_plan.log flow/skew_plan.tcl
	SKEW_IN=$(FLOW_DIR)/6_3_eco.odb SKEW_OUT=$@ STAGE_CORNERS="slow fast typ" \
	  /usr/bin/time -f "skew %e s" -o $(FLOW_DIR)/6_4_skew.time \
	  $(OPENROAD) -log $(FLOW_DIR)/6_4_skew.log flow/skew.tcl
	@tail -n 12 $(FLOW_DIR)/6_4_skew.txt

# One more sizing round of the ECO stage on the skew stage's database
# (round RESIZE_ROUND of flow/eco.tcl, whose files it names), with a setup
# margin of RESIZE_SETUP_MARGIN: the clock edits leave loops of paths
# balanced at a few tens of ps under zero, which sizing reaches (runs
# route-r10 and route-r11).
#
# Where SKEW_CLOSE is set (both levels), the sizing round writes
# 6_5_resize_sized.odb, and the clock arrival closing (flow/skew_close.tcl)
# then clocks the registers at the ends of the remaining misses later, on
# that database's own extraction (round CLOSE_ROUND), and writes the
# stage's database.
RESIZE_SIZED = $(if $(SKEW_CLOSE),$(FLOW_DIR)/6_5_resize_sized.odb,$(FLOW_DIR)/6_5_resize.odb)

resize: $(FLOW_DIR)/6_5_resize.odb
$(FLOW_DIR)/6_5_resize.odb: $(FLOW_DIR)/6_4_skew.odb $(FLOW_DIR)/resize.stamp
	@rm -f $(FLOW_DIR)/6_5_resize.time
	ECO_IN=$(FLOW_DIR)/6_4_skew.odb ECO_ROUND=$(RESIZE_ROUND) STAGE_CORNERS="slow fast" \
	  $(OPENROAD) -log $(FLOW_DIR)/6_5_resize_extract.log flow/eco_extract.tcl
	ECO_IN=$(FLOW_DIR)/6_4_skew.odb ECO_ROUND=$(RESIZE_ROUND) ECO_OUT=$(RESIZE_SIZED) STAGE_CORNERS="slow fast" \
	ECO_SETUP_MARGIN=$(RESIZE_SETUP_MARGIN) ECO_MAX_SHIFT=$(RESIZE_MAX_SHIFT) \
	  /usr/bin/time -f "resize %e s" -o $(FLOW_DIR)/6_5_resize.time \
	  $(OPENROAD) -log $(FLOW_DIR)/6_5_resize.log flow/eco.tcl
	@tail -n 8 $(FLOW_DIR)/6_3_eco_rounds.txt
ifneq ($(SKEW_CLOSE),)
	ECO_IN=$(RESIZE_SIZED) ECO_ROUND=$(CLOSE_ROUND) STAGE_CORNERS="slow fast typ" \
	  $(OPENROAD) -log $(FLOW_DIR)/6_5_close_extract.log flow/eco_extract.tcl
	CLOSE_IN=$(RESIZE_SIZED) CLOSE_OUT=$@ STAGE_CORNERS="slow fast typ" \
	  /usr/bin/time -f "close %e s" -a -o $(FLOW_DIR)/6_5_resize.time \
	  $(OPENROAD) -log $(FLOW_DIR)/6_5_close.log flow/skew_close.tcl
	@cat $(FLOW_DIR)/6_5_close.txt
endif

final: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_5_resize.odb $(FLOW_DIR)/final.stamp
	/usr/bin/time -f "final %e s" -o $(FLOW_DIR)/6_final.time \
	  env STAGE_CORNERS="slow fast typ" $(OPENROAD) -log $(FLOW_DIR)/6_final.log flow/final.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final $(OPENROAD) \
	  -log $(FLOW_DIR)/6_final_image.log flow/image.tcl

# The layer map and LEF paths come from the kit's KLayout technology, made
# again for this folder, because the technology file finds its LEFs from
# the DEF's folder.
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(FLOW_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) --reference-dir $(FLOW_DIR) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(STDCELL_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(FLOW_DIR)/6_final.gds \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_gds.log; exit 1; }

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

# The grid's supply-via check must reject a strap offset that leaves the
# ways' VDD! rails without vias.
pdn-check-bad: $(FLOW_DIR)/2_floorplan.odb
	@mkdir -p $(FLOW_DIR)/pdn_bad
	@cp $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn_bad/
	@if FLOW_DIR=$(FLOW_DIR)/pdn_bad TOP1_VDD_OFFSET=62 \
	    $(OPENROAD) -log $(FLOW_DIR)/pdn_bad/3_pdn.log flow/pdn.tcl > $(FLOW_DIR)/pdn_bad/3_pdn.out 2>&1; then \
	  echo "grid check passed a bad strap offset"; exit 1; \
	fi
	@grep -q "supply pins without a via" $(FLOW_DIR)/pdn_bad/3_pdn.out \
	  || { echo "grid check failed for another reason ($(FLOW_DIR)/pdn_bad/3_pdn.out)"; exit 1; }
	@echo "grid check rejected the bad strap offset, as it must"

# Every setting that a stage reads, set for the level that the make is for.
# Those of OPTIONAL_SETTINGS may be empty, as each one's comment in
# flow/config.mk says; any other empty setting fails here rather than
# hours later in the stage that reads it.
OPTIONAL_SETTINGS = CHANNEL_UNITS CTS_BUFFER_LOADS PIN_SOURCE WAY_ROUTE_ADJUSTMENTS
STAGE_SETTINGS    = $(sort $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) \
                    $(CTS_SETTINGS) $(GRT_SETTINGS) $(ECO_SETTINGS) $(SKEW_SETTINGS) $(CLOSE_SETTINGS) \
                    $(FINAL_SETTINGS) RESIZE_ROUND RESIZE_SETUP_MARGIN RESIZE_MAX_SHIFT SKEW_CLOSE)
EMPTY_SETTINGS    = $(strip $(foreach name,$(filter-out $(OPTIONAL_SETTINGS),$(STAGE_SETTINGS)),$(if $(strip $($(name))),,$(name))))

.PHONY: settings-check settings-check-bad revb-settings-check
settings-check:
	@if [ -n "$(EMPTY_SETTINGS)" ]; then \
	  echo "settings check failed ($(FLOW_DIR)): empty: $(EMPTY_SETTINGS)"; exit 1; \
	fi
	@echo "settings check passed ($(FLOW_DIR)): $(words $(STAGE_SETTINGS)) settings, empty only where allowed: $(filter $(OPTIONAL_SETTINGS),$(foreach name,$(STAGE_SETTINGS),$(if $(strip $($(name))),,$(name))))"

# Rev B's settings, without the floorplan that its stages need
revb-settings-check:
	$(MAKE) --no-print-directory settings-check $(REVB_SETTINGS)

# A stage setting left empty must fail the check.
settings-check-bad:
	@mkdir -p $(dir $(FLOW_DIR))
	@if $(MAKE) --no-print-directory settings-check RESIZE_MAX_SHIFT= > $(FLOW_DIR)-settings-bad.out 2>&1; then \
	  echo "settings check passed an empty RESIZE_MAX_SHIFT"; exit 1; \
	fi
	@grep -q "empty: RESIZE_MAX_SHIFT" $(FLOW_DIR)-settings-bad.out \
	  || { echo "settings check failed for another reason ($(FLOW_DIR)-settings-bad.out)"; exit 1; }
	@echo "settings check rejected the empty RESIZE_MAX_SHIFT, as it must"

flow-ci: settings-check settings-check-bad revb-settings-check flow-checks floorplan-check floorplan-check-bad pdn-check-bad

# ----------------------------------------------------------------------------
# Estimate against extraction
# ----------------------------------------------------------------------------

# The global-route estimate of the global routing stage's database and the
# flow's extraction of its detailed routes, each timed at the slow corner in
# a session of its own, and their worst paths compared term by term. The
# routed database adds only the antenna diodes of its rounds.
COMPARE_GRT_DB ?= $(FLOW_DIR)/6_1_grt.odb
COMPARE_RCX_DB ?= $(FLOW_DIR)/6_2_route.odb
COMPARE_SDC   ?= $(FLOW_DIR)/6_1_grt.sdc
COMPARE_OUT   ?= $(FLOW_DIR)/estimate
COMPARE_PATHS ?= 300
COMPARE_SOURCES ?= grt nominal rcx
export COMPARE_SDC COMPARE_OUT COMPARE_PATHS

# Failing endpoints of the global routing stage's database by class, on its
# global-route estimate (flow/path_classes.py), for COMPARE_PATHS endpoints
.PHONY: path-classes
path-classes:
	@mkdir -p $(COMPARE_OUT)
	COMPARE_SOURCE=grt COMPARE_DB=$(COMPARE_GRT_DB) STAGE_CORNERS="slow fast" \
	  $(OPENROAD) -log $(COMPARE_OUT)/grt.log flow/estimate_compare.tcl > /dev/null
	python3 flow/path_classes.py $(COMPARE_OUT)/grt_paths.json | tee $(COMPARE_OUT)/classes.txt

.PHONY: estimate-compare
estimate-compare:
	@mkdir -p $(COMPARE_OUT)
	status=0; \
	for source in $(COMPARE_SOURCES); do \
	  COMPARE_SOURCE=$$source STAGE_CORNERS="slow fast" \
	  COMPARE_DB=$$([ $$source = grt ] && echo $(COMPARE_GRT_DB) || echo $(COMPARE_RCX_DB)) \
	    $(OPENROAD) -log $(COMPARE_OUT)/$$source.log flow/estimate_compare.tcl > /dev/null & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status
	python3 flow/estimate_compare.py $(COMPARE_OUT) | tee $(COMPARE_OUT)/compare.txt

# The layer capacitance of the estimates, fitted to the nominal extraction
# of the long nets of one routed database, written to ESTIMATE_RC_FILE with
# the corner factors of ESTIMATE_SCALE. At the slow corner the factor is
# that at which the estimate of route-r13's global routes met its slow
# extraction on average (record runs/estimate-r1.rst): delays there grow
# more than the extraction's factor of 1.07 alone gives the estimate.
ESTIMATE_SCALE   ?= slow 1.2 fast 0.93
ESTIMATE_RC_FILE ?= flow/estimate_rc.tcl
ESTIMATE_SOURCE  ?= the routed database of $(FLOW_DIR)

.PHONY: estimate-rc
estimate-rc:
	$(MAKE) --no-print-directory estimate-compare ESTIMATE_RC= COMPARE_SOURCES="grt nominal rcx"
	python3 flow/estimate_rc.py $(COMPARE_OUT) "$(ESTIMATE_SCALE)" $(ESTIMATE_RC_FILE) "$(ESTIMATE_SOURCE)" \
	  | tee $(COMPARE_OUT)/fit.txt

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

# Power of a stage database at the typical corner with the workload's
# activity, by cell group (flow/power.tcl). The activity is the sign-off
# power run's, by pin name; buffers that its netlist lacked take their
# input's activity. Without a SPEF the placement estimate gives the wires.
POWER_DB       ?= $(FLOW_DIR)/6_1_grt.odb
POWER_SPEF     ?=
POWER_ACTIVITY ?= build/signoff/$(DESIGN_NAME)/activity/activity.tcl
POWER_OUT      ?= $(basename $(POWER_DB))_power.tsv
POWER_CORNER   ?= typ_1p20V_25C
POWER_SAIF_SCOPE ?= dir_slice_tb/dut
POWER_LIBS      = $(STDCELL_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
                  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_$(subst m40C,m55C,$(POWER_CORNER)).lib)

.PHONY: power
power:
	@test -s $(POWER_ACTIVITY) || { echo "no workload activity $(POWER_ACTIVITY)"; exit 1; }
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_OUT) \
	  POWER_CORNER=$(POWER_CORNER) POWER_LIBS="$(POWER_LIBS)" POWER_SAIF_SCOPE=$(POWER_SAIF_SCOPE) \
	  $(OPENROAD) -log $(basename $(POWER_OUT)).log flow/power.tcl > /dev/null
	python3 flow/power_groups.py $(POWER_OUT) | tee $(basename $(POWER_OUT)).txt

# The clk_mem tree of a stage database by level: nets, their drivers,
# fanout, length and the sinks that they reach (flow/clock_levels.tcl)
LEVELS_DB  ?= $(FLOW_DIR)/5_cts.odb
LEVELS_OUT ?= $(basename $(LEVELS_DB))_clock_levels.txt

.PHONY: clock-levels
clock-levels:
	LEVELS_DB=$(LEVELS_DB) LEVELS_OUT=$(LEVELS_OUT) $(OPENROAD) -log $(basename $(LEVELS_OUT)).log flow/clock_levels.tcl > /dev/null
	@cat $(LEVELS_OUT)
