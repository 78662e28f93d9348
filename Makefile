# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of the directory slice
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
NUM_THREADS  ?= 4
SIGNOFF_JOBS ?= 8
BLT_ENTRIES  ?= 24
export NUM_THREADS BLT_ENTRIES

.PHONY: all ci test model bench signoff-ci early clean

all: ci

# ----------------------------------------------------------------------------
# Fragments
# ----------------------------------------------------------------------------

include tb/bench.mk
include flow/flow.mk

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
# CI entry point
# ----------------------------------------------------------------------------

ci: signoff-ci flow-ci early

test: ci

clean:
	rm -rf build/*
