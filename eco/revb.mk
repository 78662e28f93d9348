# ----------------------------------------------------------------------------
# revb.mk  Rev B RTL: the frozen Rev A with the scrubber patch
# ----------------------------------------------------------------------------

REVB_MAKEFILE := $(lastword $(MAKEFILE_LIST))
REVB_PATCH    := eco/revb.patch
REVB_SOURCE   ?= rtl
REVB_DIR      ?= build/revb

.PHONY: revb-rtl revb-rtl-bad

# The patch must match the frozen RTL exactly, so a hunk that needs an
# offset or fuzz fails as well as one that does not apply. The file list of
# the copy is rewritten to paths from the checkout, as rtl/files.f has.
revb-rtl:
	rm -rf $(REVB_DIR)/rtl
	mkdir -p $(REVB_DIR)
	cp -r $(REVB_SOURCE) $(REVB_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVB_DIR) -i $(abspath $(REVB_PATCH)) > $(REVB_DIR)/patch.log 2>&1 \
	  || { cat $(REVB_DIR)/patch.log; echo "$(REVB_PATCH) does not apply to $(REVB_SOURCE)"; exit 1; }
	@if grep -E -i 'offset|fuzz|reject' $(REVB_DIR)/patch.log; then \
	  echo "$(REVB_PATCH) applies to $(REVB_SOURCE) only with offsets or fuzz"; exit 1; \
	fi
	sed -i 's|^rtl/|$(REVB_DIR)/rtl/|' $(REVB_DIR)/rtl/files.f

# Two bad sources: a context line of a hunk changed, and a line added above
# the hunks of one file. Each must be rejected.
revb-rtl-bad:
	rm -rf build/revb-bad
	mkdir -p build/revb-bad
	cp -r rtl build/revb-bad/changed
	sed -i 's/assign read_set         = match_line/assign read_set          = match_line/' build/revb-bad/changed/dir_match.sv
	cp -r rtl build/revb-bad/shifted
	sed -i '1i // shifted' build/revb-bad/shifted/dir_decide.sv
	@for source in changed shifted; do \
	  if $(MAKE) --no-print-directory -f $(REVB_MAKEFILE) revb-rtl REVB_SOURCE=build/revb-bad/$$source \
	      REVB_DIR=build/revb-bad/$$source-out > build/revb-bad/$$source.log 2>&1; then \
	    echo "revb-rtl passed a bad source ($$source)"; exit 1; \
	  else \
	    echo "revb-rtl rejected the bad source ($$source), as it must"; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Rev B testbench: tb/ with the scrubber tests
# ----------------------------------------------------------------------------

REVB_TB_PATCH  := eco/revb_tb.patch
REVB_TB_SOURCE ?= tb
REVB_TB_BAD    ?= build/revb-tb-bad

.PHONY: revb-tb revb-tb-bad

# The same rule as for the RTL: a hunk that needs an offset or fuzz fails.
# The Rev B bench then runs with make -f build/revb/tb/bench.mk bench.
revb-tb:
	rm -rf $(REVB_DIR)/tb
	mkdir -p $(REVB_DIR)
	cp -r $(REVB_TB_SOURCE) $(REVB_DIR)/tb
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVB_DIR) -i $(abspath $(REVB_TB_PATCH)) > $(REVB_DIR)/tb-patch.log 2>&1 \
	  || { cat $(REVB_DIR)/tb-patch.log; echo "$(REVB_TB_PATCH) does not apply to $(REVB_TB_SOURCE)"; exit 1; }
	@if grep -E -i 'offset|fuzz|reject' $(REVB_DIR)/tb-patch.log; then \
	  echo "$(REVB_TB_PATCH) applies to $(REVB_TB_SOURCE) only with offsets or fuzz"; exit 1; \
	fi

# Two bad sources, as for the RTL: a context line of a hunk changed, and a
# line added above the hunks of one file. Each must be rejected.
revb-tb-bad:
	rm -rf $(REVB_TB_BAD)
	mkdir -p $(REVB_TB_BAD)
	cp -r tb $(REVB_TB_BAD)/changed
	sed -i 's/^  task automatic final_checks();/  task automatic final_checks ();/' $(REVB_TB_BAD)/changed/dir_slice_tb.sv
	cp -r tb $(REVB_TB_BAD)/shifted
	sed -i '1i // shifted' $(REVB_TB_BAD)/shifted/dir_model_pkg.sv
	@for source in changed shifted; do \
	  if $(MAKE) --no-print-directory -f $(REVB_MAKEFILE) revb-tb REVB_TB_SOURCE=$(REVB_TB_BAD)/$$source \
	      REVB_DIR=$(REVB_TB_BAD)/$$source-out > $(REVB_TB_BAD)/$$source.log 2>&1; then \
	    echo "revb-tb passed a bad source ($$source)"; exit 1; \
	  else \
	    echo "revb-tb rejected the bad source ($$source), as it must"; \
	  fi; \
	done
