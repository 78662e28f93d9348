# ----------------------------------------------------------------------------
# miter.mk  Sequential miter of Rev B against Rev A
# ----------------------------------------------------------------------------

MITER_MAKEFILE   := $(lastword $(MAKEFILE_LIST))

MITER_DIR        ?= build/miter
MITER_GOLD_LIST  ?= rtl/files.f
MITER_GOLD_TOP   ?= dir_slice
MITER_REVB_RTL   ?= revb-rtl
MITER_REVB_LIST  ?= $(or $(REVB_DIR),build/revb)/rtl/files.f
MITER_GATE_TOP   ?= dir_slice
MITER_TIE        ?= scrub_select
MITER_BAD_PATCH  ?= tests/cases/revb_bad_miter.patch
MITER_BAD_PORT   ?= ring_out_data
MITER_BAD_DIR     = $(MITER_DIR)/bad-rtl

# Seconds: the whole proof, and the model build before it
MITER_TIMEOUT    ?= 3600
MITER_BUILD_TIME ?= 900

MITER_CLOCK_GATE_MODEL ?= tests/scan/sg13g2_slgcp_1.v

.PHONY: miter miter-bad miter-bad-proof

# ----------------------------------------------------------------------------
# One proof: miter, shared start state, AIGER, engines and trace
# ----------------------------------------------------------------------------

# Arguments: run name, Rev B file list
define miter_run
	@rm -rf $(MITER_DIR)/$(1)
	@mkdir -p $(MITER_DIR)/$(1)
	@test -s $(2) || { echo "MITER FAIL $(1): no file list $(2)"; exit 1; }

	@MITER_OUT=$(MITER_DIR)/$(1) MITER_GOLD_TOP=$(MITER_GOLD_TOP) MITER_GOLD_LIST=$(MITER_GOLD_LIST) \
	  MITER_GATE_TOP=$(MITER_GATE_TOP) MITER_GATE_LIST=$(2) MITER_TIE=$(MITER_TIE) \
	  MITER_CLOCK_GATE_MODEL=$(MITER_CLOCK_GATE_MODEL) \
	  timeout $(MITER_BUILD_TIME) yosys -q -l $(MITER_DIR)/$(1)/miter.log -c tests/miter/miter.tcl > $(MITER_DIR)/$(1)/miter.out 2>&1 || { \
	  echo "MITER FAIL $(1): miter build: $$(cat $(MITER_DIR)/$(1)/miter.out | grep -m1 'ERROR' || tail -n1 $(MITER_DIR)/$(1)/miter.log)"; exit 1; }

	@MITER_IN=$(MITER_DIR)/$(1)/miter.il MITER_OUT_FILE=$(MITER_DIR)/$(1)/miter_init.il \
	  timeout $(MITER_BUILD_TIME) yosys -q -l $(MITER_DIR)/$(1)/init.log -y tests/miter/shared_init.py > $(MITER_DIR)/$(1)/init.out 2>&1 || { \
	  echo "MITER FAIL $(1): start state: $$(grep -m1 -E '^error|ERROR' $(MITER_DIR)/$(1)/init.out || tail -n1 $(MITER_DIR)/$(1)/init.log)"; exit 1; }

	@MITER_OUT=$(MITER_DIR)/$(1) \
	  timeout $(MITER_BUILD_TIME) yosys -q -l $(MITER_DIR)/$(1)/model.log -c tests/miter/model.tcl > $(MITER_DIR)/$(1)/model.out 2>&1 || { \
	  echo "MITER FAIL $(1): model: $$(cat $(MITER_DIR)/$(1)/model.out | grep -m1 'ERROR' || tail -n1 $(MITER_DIR)/$(1)/model.log)"; exit 1; }

	@tests/miter/prove.sh $(MITER_DIR)/$(1) $(1) $(MITER_TIMEOUT)
endef

# ----------------------------------------------------------------------------
# Proof of Rev B
# ----------------------------------------------------------------------------

miter: $(MITER_REVB_RTL)
	$(call miter_run,proof,$(MITER_REVB_LIST))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The bad patch is applied as Rev B's own patch is, by the same recipe
miter-bad-proof:
	@mkdir -p $(MITER_DIR)
	@$(MAKE) --no-print-directory -f eco/revb.mk revb-rtl REVB_PATCH=$(MITER_BAD_PATCH) REVB_DIR=$(MITER_BAD_DIR) \
	  > $(MITER_DIR)/bad-rtl.log 2>&1 || { \
	  echo "MITER FAIL bad: $(MITER_BAD_PATCH) does not apply: $$(tail -n1 $(MITER_DIR)/bad-rtl.log)"; exit 1; }
	$(call miter_run,bad,$(MITER_BAD_DIR)/rtl/files.f)

# The patch makes the disabled scrubber change one port; the proof must end
# in a counterexample whose trace names that port, not fail for want of a
# tool or file.
miter-bad:
	@mkdir -p $(MITER_DIR)
	@if $(MAKE) --no-print-directory -f $(MITER_MAKEFILE) miter-bad-proof > $(MITER_DIR)/bad.log 2>&1; then \
	  echo "MITER BAD FAIL the proof passed with $(MITER_BAD_PATCH) ($(MITER_DIR)/bad.log)"; exit 1; \
	fi
	@grep -q '^MITER FAIL bad: counterexample from .* after [0-9]* s, cycle [0-9]*: $(MITER_BAD_PORT) differs' $(MITER_DIR)/bad.log \
	  && test -s $(MITER_DIR)/bad/trace.vcd \
	  || { echo "MITER BAD FAIL no counterexample on $(MITER_BAD_PORT): $$(grep -m1 '^MITER FAIL' $(MITER_DIR)/bad.log || tail -n1 $(MITER_DIR)/bad.log)"; exit 1; }
	@echo "MITER BAD PASS the proof rejected $(MITER_BAD_PATCH): $$(sed -n 's/^MITER FAIL bad: //p' $(MITER_DIR)/bad.log)"
