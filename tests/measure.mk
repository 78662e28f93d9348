# ----------------------------------------------------------------------------
# measure.mk  Targets that sign-off leaves to the project
# ----------------------------------------------------------------------------

FLOW_DIR         ?= build/flow
MEASURE_DIR      ?= build/measure
FLOORPLAN_DB     ?= $(FLOW_DIR)/2_floorplan.odb
FINAL_DB         ?= $(FLOW_DIR)/6_final.odb
PLACE_DB         ?= $(FLOW_DIR)/4_place.odb
# A level's own targets on top of tests/measure/targets.mk
MEASURE_SETTINGS ?=
# A SPEF name may hold {corner}, for one file a corner; without one the
# routed wires are extracted.
FINAL_SPEF       ?=
MEASURE_THREADS  ?= 4
MEASURE_OPENROAD  = openroad -no_init -no_splash -exit -threads $(MEASURE_THREADS)

.PHONY: measure measure-bad

# The databases are inputs, not goals: a missing one fails the measurement
# rather than starting the flow.
measure:
	@mkdir -p $(MEASURE_DIR)
	MEASURE_DIR=$(MEASURE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DB) PLACE_DB=$(PLACE_DB) FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) \
	NUM_THREADS=$(MEASURE_THREADS) SETTINGS=$(MEASURE_SETTINGS) \
	  $(MEASURE_OPENROAD) -log $(MEASURE_DIR)/measure.log tests/measure_targets.tcl

# The measurement must reject a skew limit that no tree meets, and say so in
# the skew row of every corner, whatever rows signoff/pending lists.
measure-bad:
	@mkdir -p $(MEASURE_DIR)/bad
	@if MEASURE_DIR=$(MEASURE_DIR)/bad FLOORPLAN_DB=$(FLOORPLAN_DB) PLACE_DB=$(PLACE_DB) FINAL_DB=$(FINAL_DB) FINAL_SPEF=$(FINAL_SPEF) \
	    NUM_THREADS=$(MEASURE_THREADS) SETTINGS=tests/cases/measure_tight_skew.mk \
	    $(MEASURE_OPENROAD) -log $(MEASURE_DIR)/bad/measure.log tests/measure_targets.tcl; then \
	  echo "target measurement passed a bad input"; exit 1; \
	fi
	@rows=$$(grep -c '^clk_mem skew ' $(MEASURE_DIR)/bad/measure_targets.txt || true); \
	failures=$$(grep -c '^clk_mem skew .* FAIL  *measure-[ab]-clk-mem-skew-' $(MEASURE_DIR)/bad/measure_targets.txt || true); \
	if [ "$$rows" -eq 0 ] || [ "$$failures" -ne "$$rows" ]; then \
	  echo "target measurement failed, but not on the skew of every corner"; exit 1; \
	fi
	@echo "target measurement rejected the bad input, as it must"
