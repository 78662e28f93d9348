# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the directory slice
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
NUM_THREADS  ?= 7
SIGNOFF_JOBS ?= 8
BLT_ENTRIES  ?= 24
export NUM_THREADS BLT_ENTRIES

.PHONY: all ci test model bench signoff-ci signoff-ci-revb early signoff own-checks clean

all: ci

# ----------------------------------------------------------------------------
# Fragments
# ----------------------------------------------------------------------------

include tb/bench.mk
include flow/flow.mk flow/activity.mk flow/handoff.mk flow/unit_area.mk
include tests/scan.mk tests/xcheck.mk tests/measure.mk
include eco/revb.mk eco/revb_flow.mk tests/miter.mk tests/victim_hold.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model all

# ----------------------------------------------------------------------------
# Sign-off groups run on every landing
# ----------------------------------------------------------------------------

signoff-ci: signoff-ci-revb
	signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(SIGNOFF_JOBS)

signoff-ci-revb: revb-rtl revb-tb
	signoff run signoff/dir_slice_revb.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-revb -j $(SIGNOFF_JOBS)

# Rev B is placed only in Rev A's final outline and pins, so CI holds its
# constraints on its synthesized netlist.
early: place revb-synth
	signoff run signoff/dir_slice.toml --early $(FLOW_DIR)/4_place.odb
	signoff run signoff/dir_slice_revb.toml --early $(REVB_FLOW_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Full sign-off: every result rebuilt, then the command and the own checks
# ----------------------------------------------------------------------------

# Every part runs to the end, so that every miss of one run is known. The
# levels' sign-off runs go side by side, and then their own checks and the
# hand-off views, each with its own log and folders. The own checks each
# have a bad input that they must reject.
OWN_CHECKS = scan-check scan-check-bad x-check x-check-bad measure measure-bad

# Options of both sign-off runs, such as --record after a change that moves
# the figures of runs/signoff.csv
SIGNOFF_OPTIONS ?=

# Both layouts, side by side once Rev A's floorplan (which gives Rev B its
# pins) is built; Rev B's make takes that database as it stands (-o), so
# that the two makes never run the same rule. Each has its log under build/.
.PHONY: layouts
layouts:
	$(MAKE) --no-print-directory floorplan
	status=0; \
	$(MAKE) --no-print-directory gds > build/layout-dir_slice.log 2>&1 & rev_a=$$!; \
	$(MAKE) --no-print-directory -o $(FLOW_DIR)/2_floorplan.odb revb-gds revb-tb \
	  > build/layout-dir_slice_revb.log 2>&1 & rev_b=$$!; \
	wait $$rev_a || { status=1; tail -n 20 build/layout-dir_slice.log; }; \
	wait $$rev_b || { status=1; tail -n 20 build/layout-dir_slice_revb.log; }; \
	exit $$status

signoff: layouts
	status=0; \
	signoff run signoff/dir_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) > build/signoff-dir_slice.log 2>&1 & rev_a=$$!; \
	signoff run signoff/dir_slice_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) > build/signoff-dir_slice_revb.log 2>&1 & rev_b=$$!; \
	wait $$rev_a || status=1; wait $$rev_b || status=1; \
	cat build/signoff-dir_slice.log build/signoff-dir_slice_revb.log; \
	$(MAKE) --no-print-directory own-checks > build/own-checks.out 2>&1 & own_a=$$!; \
	$(MAKE) --no-print-directory own-checks $(REVB_SETTINGS) OWN_LOG=build/own-checks-revb \
	  XCHECK_RTL=$(REVB_DIR)/rtl/files.f XCHECK_TOP_FILE=$(REVB_DIR)/rtl/dir_slice.sv \
	  XCHECK_DIR=build/simcheck/xcheck-revb SCAN_DIR=build/simcheck/scan-revb MEASURE_DIR=build/measure-revb \
	  MEASURE_SETTINGS=tests/measure/targets_revb.mk > build/own-checks-revb.out 2>&1 & own_b=$$!; \
	$(MAKE) --no-print-directory -j 3 handoff > build/handoff.out 2>&1 & views=$$!; \
	wait $$own_a || status=1; wait $$own_b || status=1; wait $$views || status=1; \
	cat build/own-checks.out build/own-checks-revb.out build/handoff.out; \
	exit $$status

OWN_LOG ?= build/own-checks

own-checks: final
	@mkdir -p build
	@rm -f $(OWN_LOG).txt
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_LOG)-$$check.log 2>&1; then \
	    echo "PASS  $$check" | tee -a $(OWN_LOG).txt; \
	  else \
	    echo "FAIL  $$check  $$(tail -n1 $(OWN_LOG)-$$check.log)" | tee -a $(OWN_LOG).txt; \
	  fi; \
	done
	@! grep -q '^FAIL' $(OWN_LOG).txt

# ----------------------------------------------------------------------------
# CI entry point
# ----------------------------------------------------------------------------

ci: signoff-ci flow-ci early

test: ci

clean:
	rm -rf build/*
