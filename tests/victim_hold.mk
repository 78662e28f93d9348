# ----------------------------------------------------------------------------
# victim_hold.mk  Proof that Rev B's victim flag is never read in a set hold
# ----------------------------------------------------------------------------
#
# A scrub that finds an uncorrectable entry takes a busy-line table entry as
# its set hold, with the victim flag clear. The mutant that sets the flag
# there survives the bench. tests/victim_hold/victim_hold_check.sv marks such
# entries and asserts that neither read of the flag (the last acknowledge of
# a victim, the line compares) meets one; if that is proved on Rev B, the
# flag's value there reaches no port and the mutant is equivalent. The model
# holds scan_mode and scan_en low and leaves every other input and every
# SRAM read free. The check also asserts lemmas meant to make the property
# inductive; `make victim-hold-induction` runs the induction step alone and
# names the vector that its counterexample sets. The bad input removes the
# hold term from the line compares, and the proof must then end in a
# counterexample that sets bad_match. A time-out is a failure.

VICTIM_HOLD_DIR       ?= build/victim-hold
VICTIM_HOLD_TIMEOUT   ?= 1800
VICTIM_HOLD_BUILD     ?= 900
VICTIM_HOLD_CHECK     ?= tests/victim_hold/victim_hold_check.sv
VICTIM_HOLD_BAD_PATCH ?= tests/cases/victim_hold_bad.patch

# Cut points (register outputs made free in every cycle, which only adds
# behaviours): the initialization walk's state, so that the 256 cycles of
# the walk need not be unrolled, and the scrubber's enable and interval
# count, so that a scrub can be issued in any cycle that its own handshake
# allows
VICTIM_HOLD_CUT       ?= u_init.init_done u_init.init_active u_scrub.wait_count u_scrub.enable

.PHONY: victim-hold victim-hold-bad victim-hold-induction

# Depth and time limit of the induction step alone (make victim-hold-induction)
VICTIM_HOLD_DEPTH       ?= 3
VICTIM_HOLD_STEP_TIME   ?= 1800

# Arguments: run name, Rev B file list
define victim_hold_model
	@rm -rf $(VICTIM_HOLD_DIR)/$(1)
	@mkdir -p $(VICTIM_HOLD_DIR)/$(1)
	@test -s $(2) || { echo "VICTIM HOLD FAIL $(1): no file list $(2)"; exit 1; }
	@VICTIM_HOLD_OUT=$(VICTIM_HOLD_DIR)/$(1) VICTIM_HOLD_LIST=$(2) VICTIM_HOLD_CHECK=$(VICTIM_HOLD_CHECK) \
	  VICTIM_HOLD_CUT="$(VICTIM_HOLD_CUT)" \
	  VICTIM_HOLD_CLOCK_GATE_MODEL=$(MITER_CLOCK_GATE_MODEL) \
	  timeout $(VICTIM_HOLD_BUILD) yosys -q -l $(VICTIM_HOLD_DIR)/$(1)/model.log -c tests/victim_hold/model.tcl \
	  > $(VICTIM_HOLD_DIR)/$(1)/model.out 2>&1 || { \
	  echo "VICTIM HOLD FAIL $(1): model: $$(grep -m1 'ERROR' $(VICTIM_HOLD_DIR)/$(1)/model.out || tail -n1 $(VICTIM_HOLD_DIR)/$(1)/model.log)"; exit 1; }
endef

define victim_hold_run
	$(call victim_hold_model,$(1),$(2))
	@tests/victim_hold/prove.sh $(VICTIM_HOLD_DIR)/$(1) $(1) $(VICTIM_HOLD_TIMEOUT)
endef

victim-hold: revb-rtl
	$(call victim_hold_run,proof,$(REVB_DIR)/rtl/files.f)

# The induction step alone, which names the lemma that its counterexample
# breaks: the tool for making the lemma set inductive
victim-hold-induction: revb-rtl
	$(call victim_hold_model,induction,$(REVB_DIR)/rtl/files.f)
	@tests/victim_hold/induction.sh $(VICTIM_HOLD_DIR)/induction $(VICTIM_HOLD_DEPTH) $(VICTIM_HOLD_STEP_TIME)

# Rev B's RTL with the bad patch on top; the run must end in a counterexample
victim-hold-bad: revb-rtl
	@rm -rf $(VICTIM_HOLD_DIR)/bad-rtl
	@mkdir -p $(VICTIM_HOLD_DIR)/bad-rtl
	@cp -r $(REVB_DIR)/rtl $(VICTIM_HOLD_DIR)/bad-rtl/rtl
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(VICTIM_HOLD_DIR)/bad-rtl -i $(abspath $(VICTIM_HOLD_BAD_PATCH)) \
	  > $(VICTIM_HOLD_DIR)/bad-patch.log 2>&1 || { \
	  echo "VICTIM HOLD BAD FAIL $(VICTIM_HOLD_BAD_PATCH) does not apply: $$(tail -n1 $(VICTIM_HOLD_DIR)/bad-patch.log)"; exit 1; }
	@sed -i 's|^.*/rtl/|$(VICTIM_HOLD_DIR)/bad-rtl/rtl/|' $(VICTIM_HOLD_DIR)/bad-rtl/rtl/files.f
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) victim-hold-bad-proof > $(VICTIM_HOLD_DIR)/bad.log 2>&1; then \
	  echo "VICTIM HOLD BAD FAIL the proof passed with $(VICTIM_HOLD_BAD_PATCH) ($(VICTIM_HOLD_DIR)/bad.log)"; exit 1; \
	fi
	@grep -q '^VICTIM HOLD FAIL bad: counterexample from .*: bad_match set' $(VICTIM_HOLD_DIR)/bad.log || { \
	  echo "VICTIM HOLD BAD FAIL no counterexample that sets bad_match: $$(tail -n1 $(VICTIM_HOLD_DIR)/bad.log)"; exit 1; }
	@echo "VICTIM HOLD BAD PASS $(VICTIM_HOLD_BAD_PATCH) rejected: $$(grep -m1 '^VICTIM HOLD FAIL bad' $(VICTIM_HOLD_DIR)/bad.log)"

.PHONY: victim-hold-bad-proof
victim-hold-bad-proof:
	$(call victim_hold_run,bad,$(VICTIM_HOLD_DIR)/bad-rtl/rtl/files.f)
