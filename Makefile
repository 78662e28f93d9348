# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the directory slice
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
NUM_THREADS  ?= 4
SIGNOFF_JOBS ?= 8
BLT_ENTRIES  ?= 24
export NUM_THREADS BLT_ENTRIES

.PHONY: all ci test model bench signoff-ci early signoff own-checks clean

all: ci

# ----------------------------------------------------------------------------
# Fragments
# ----------------------------------------------------------------------------

include tb/bench.mk
include flow/flow.mk flow/handoff.mk flow/unit_area.mk
include tests/scan.mk tests/xcheck.mk tests/measure.mk
include eco/revb.mk eco/revb_flow.mk tests/miter.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model all

# ----------------------------------------------------------------------------
# Sign-off groups run on every landing
# ----------------------------------------------------------------------------

signoff-ci:
	signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(SIGNOFF_JOBS)

early: place
	signoff run signoff/dir_slice.toml --early $(FLOW_DIR)/4_place.odb

# ----------------------------------------------------------------------------
# Full sign-off: every result rebuilt, then the command and the own checks
# ----------------------------------------------------------------------------

# Both parts run to the end, so that every miss of one run is known. The
# own checks each have a bad input that they must reject.
OWN_CHECKS = scan-check scan-check-bad x-check x-check-bad measure measure-bad

signoff: gds
	status=0; \
	signoff run signoff/dir_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks: final
	@mkdir -p build
	@rm -f build/own-checks.txt
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/own-checks-$$check.log 2>&1; then \
	    echo "PASS  $$check" | tee -a build/own-checks.txt; \
	  else \
	    echo "FAIL  $$check  $$(tail -n1 build/own-checks-$$check.log)" | tee -a build/own-checks.txt; \
	  fi; \
	done
	@! grep -q '^FAIL' build/own-checks.txt

# ----------------------------------------------------------------------------
# CI entry point
# ----------------------------------------------------------------------------

ci: signoff-ci flow-ci early

test: ci

clean:
	rm -rf build/*
