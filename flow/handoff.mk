# ----------------------------------------------------------------------------
# handoff.mk  Hand-off views of each revision and their checks
# ----------------------------------------------------------------------------

HANDOFF_LEVELS              ?= dir_slice dir_slice_revb
HANDOFF_FLOW_dir_slice      ?= build/flow
HANDOFF_FLOW_dir_slice_revb ?= build/flow-revb
HANDOFF_CELL                ?= dir_slice
HANDOFF_DIR                 ?= build/handoff
HANDOFF_THREADS             ?= 2
HANDOFF_RCX_RULES           ?= $(RCX_RULES)
HANDOFF_BAD_LEVEL           ?= dir_slice

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# platform.tcl finds a corner's views under the first word of its name, so
# the typical corner gets the same variables as the slow and fast ones.
TYP_CORNER        = typ_1p20V_25C
STDCELL_TYP_LIB   = $(STDCELL_DIR)/lib/sg13g2_stdcell_$(TYP_CORNER).lib
SRAM_TYP_LIBS     = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_$(TYP_CORNER).lib)
export STDCELL_TYP_LIB SRAM_TYP_LIBS

HANDOFF_CORNERS   = $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER)
HANDOFF_MODES     = func shift
handoff_key       = $(firstword $(subst _, ,$(1)))

HANDOFF_OPENROAD  = env NUM_THREADS=$(HANDOFF_THREADS) openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA       = sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_TIME      = /usr/bin/time -f "%e" -o

.PHONY: handoff handoff-check-bad $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# $(1) is the level and $(2) its flow folder. The final database and GDS
# are inputs, not goals: a missing one fails here rather than starting the
# flow, and a GDS older than its database is refused.
define handoff_level

handoff-$(1): $(HANDOFF_DIR)/$(1)/check.txt

$(HANDOFF_DIR)/$(1)/log/source.stamp: FORCE
	@mkdir -p $$(@D)
	@for file in $(2)/6_final.odb $(2)/6_final.gds; do \
	  test -s $$$$file || { echo "$(1): no $$$$file, the flow has not built it"; exit 1; }; \
	done
	@test ! $(2)/6_final.gds -ot $(2)/6_final.odb || { echo "$(1): $(2)/6_final.gds is older than its database"; exit 1; }
	@md5sum $(2)/6_final.odb $(2)/6_final.gds > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/log/source.stamp
	$(HANDOFF_TIME) $(HANDOFF_DIR)/$(1)/log/gds.time cp $(2)/6_final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v &: $(HANDOFF_DIR)/$(1)/log/source.stamp flow/handoff_netlist.tcl
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_pg.v \
	  $(HANDOFF_TIME) $(HANDOFF_DIR)/$(1)/log/netlist.time \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/$(1)/log/netlist.log flow/handoff_netlist.tcl

$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/log/source.stamp flow/handoff_lef.tcl
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_LEF=$$@ \
	  $(HANDOFF_TIME) $(HANDOFF_DIR)/$(1)/log/lef.time \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/$(1)/log/lef.log flow/handoff_lef.tcl

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/log/source.stamp flow/handoff_spef.tcl flow/extraction.tcl
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$@ \
	  $(HANDOFF_TIME) $(HANDOFF_DIR)/$(1)/log/spef_$$*.time \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/$(1)/log/spef_$$*.log flow/handoff_spef.tcl

# The port budgets refer to the register nearest the mean clock arrival at
# every corner, so the mode is read with all three corners loaded.
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl \
                                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
	STAGE_CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_key,$(corner)))" \
	HANDOFF_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)" \
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ \
	  $(HANDOFF_TIME) $(HANDOFF_DIR)/$(1)/log/sdc_$$*.time \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/$(1)/log/sdc_$$*.log flow/handoff_sdc.tcl

# One session for each corner, with that corner's views alone: with several
# loaded, the fast model gets the slow clock-to-output.
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1)_%.spef flow/handoff_model.tcl
	STAGE_CORNERS=$$(call handoff_key,$$*) HANDOFF_MODEL_CORNER=$$(call handoff_key,$$*) \
	HANDOFF_SPEFS=$(HANDOFF_DIR)/$(1)/$(1)_$$*.spef \
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_MODE_SDC=$$< \
	HANDOFF_MODEL_SDC=$(HANDOFF_DIR)/$(1)/log/model_$$*.sdc HANDOFF_LIBRARY=$(1)_$$* HANDOFF_LIB=$$@ \
	  $(HANDOFF_TIME) $(HANDOFF_DIR)/$(1)/log/lib_$$*.time \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/$(1)/log/lib_$$*.log flow/handoff_model.tcl

$(HANDOFF_DIR)/$(1)/pins.rst: $(HANDOFF_DIR)/$(1)/log/source.stamp flow/pin_table.tcl
	HANDOFF_DB=$(2)/6_final.odb HANDOFF_LEVEL=$(1) HANDOFF_PINS=$$@ \
	  $(HANDOFF_TIME) $(HANDOFF_DIR)/$(1)/log/pins.time \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_DIR)/$(1)/log/pins.log flow/pin_table.tcl

$(HANDOFF_DIR)/$(1)/check.txt: $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v \
                               $(HANDOFF_DIR)/$(1)/$(1)_pg.v $(HANDOFF_DIR)/$(1)/$(1).lef \
                               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
                               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
                               $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) \
                               $(HANDOFF_DIR)/$(1)/pins.rst flow/handoff_check.tcl flow/handoff_check_lef.tcl flow/handoff_rows.tcl
	@( $$(call handoff_check,$(1),$(2),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib),$(HANDOFF_DIR)/$(1)/log/check) )
	@cd $(HANDOFF_DIR)/$(1)/log && for file in *.time; do printf '%-22s %8s s\n' $$$${file%.time} $$$$(cat $$$$file); done | tee times.txt
	@mv $(HANDOFF_DIR)/$(1)/log/check.txt $$@

endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# $(1) level, $(2) flow folder, $(3) the libraries in the order of
# HANDOFF_CORNERS, $(4) the stem of the reports. A shell command that exits
# 1 when a row fails. Both sessions run to the end, and a report that one
# of them did not write fails too.
define handoff_check
rm -f $(4).txt $(4)_views.txt $(4)_lef.txt; status=0; \
HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_LEVEL=$(1) HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_LIBS="$(3)" \
HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_REPORT=$(4)_views.txt \
HANDOFF_LINK_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" PYTHON_EXE=$(PYTHON_EXE) \
  $(HANDOFF_STA) flow/handoff_check.tcl > $(4)_views.log 2>&1 || status=1; \
HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_LEVEL=$(1) HANDOFF_CELL=$(HANDOFF_CELL) \
HANDOFF_DB=$(2)/6_final.odb TECH_LEF=$(TECH_LEF) HANDOFF_REPORT=$(4)_lef.txt \
  $(HANDOFF_OPENROAD) -log $(4)_lef.log flow/handoff_check_lef.tcl > /dev/null 2>&1 || status=1; \
for report in $(4)_views.txt $(4)_lef.txt; do \
  if test -s $$report; then cat $$report >> $(4).txt; else echo "FAIL  $$report  not written" >> $(4).txt; fi; \
done; \
grep -v '^pass' $(4).txt || true; \
! grep -q '^FAIL' $(4).txt && exit $$status
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(HANDOFF_FLOW_$(level)))))

# The fast library of the bad input is written with the slow corner loaded
# as well, which is the trap that the check must catch.
handoff_bad = $(HANDOFF_DIR)/$(HANDOFF_BAD_LEVEL)/bad
handoff_bad_views = $(HANDOFF_DIR)/$(HANDOFF_BAD_LEVEL)/$(HANDOFF_BAD_LEVEL)

$(handoff_bad)/$(HANDOFF_BAD_LEVEL)_$(FAST_CORNER).lib: $(handoff_bad_views)_func.sdc \
        $(handoff_bad_views)_$(SLOW_CORNER).spef $(handoff_bad_views)_$(FAST_CORNER).spef flow/handoff_model.tcl
	@mkdir -p $(@D)
	STAGE_CORNERS="slow fast" HANDOFF_MODEL_CORNER=fast \
	HANDOFF_SPEFS="$(handoff_bad_views)_$(SLOW_CORNER).spef $(handoff_bad_views)_$(FAST_CORNER).spef" \
	HANDOFF_DB=$(HANDOFF_FLOW_$(HANDOFF_BAD_LEVEL))/6_final.odb HANDOFF_CELL=$(HANDOFF_CELL) \
	HANDOFF_MODE_SDC=$< HANDOFF_MODEL_SDC=$(@D)/model.sdc \
	HANDOFF_LIBRARY=$(HANDOFF_BAD_LEVEL)_$(FAST_CORNER) HANDOFF_LIB=$@ \
	  $(HANDOFF_OPENROAD) -log $(@D)/model.log flow/handoff_model.tcl

# The check must reject the mixed library, and on its clock-to-output row.
handoff_bad_libs = $(handoff_bad_views)_$(SLOW_CORNER).lib $(handoff_bad_views)_$(TYP_CORNER).lib \
                   $(handoff_bad)/$(HANDOFF_BAD_LEVEL)_$(FAST_CORNER).lib

handoff-check-bad: $(handoff_bad)/$(HANDOFF_BAD_LEVEL)_$(FAST_CORNER).lib $(HANDOFF_DIR)/$(HANDOFF_BAD_LEVEL)/check.txt
	@if ( $(call handoff_check,$(HANDOFF_BAD_LEVEL),$(HANDOFF_FLOW_$(HANDOFF_BAD_LEVEL)),$(handoff_bad_libs),$(handoff_bad)/check) ) \
	    > $(handoff_bad)/check.out 2>&1; then \
	  echo "hand-off check passed a mixed-corner library"; exit 1; \
	fi
	@grep '^FAIL  clock_to_output' $(handoff_bad)/check.txt || { \
	  echo "hand-off check failed, but not on the clock-to-output order"; cat $(handoff_bad)/check.out; exit 1; }
	@echo "hand-off check rejected the mixed-corner library, as it must"
