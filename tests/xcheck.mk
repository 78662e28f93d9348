# ----------------------------------------------------------------------------
# xcheck.mk  Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------

XCHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

FLOW_DIR        ?= build/flow
XCHECK_DIR      ?= build/simcheck/xcheck
XCHECK_RTL      ?= rtl/files.f
XCHECK_TOP_FILE ?= rtl/dir_slice.sv
XCHECK_DOC      ?= doc/interface.rst
XCHECK_NETLIST  ?= $(FLOW_DIR)/1_synth.v
XCHECK_FINAL    ?= $(FLOW_DIR)/6_final.v
XCHECK_CYCLES   ?= 300
XCHECK_BAD_PORT ?= ring_out_valid

XCHECK_KIT      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS   ?= $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                   $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: x-check x-check-rtl x-check-netlist x-check-final x-check-forced x-check-bad

# ----------------------------------------------------------------------------
# One run: port list, Icarus build, simulation
# ----------------------------------------------------------------------------

# Arguments: run name, design sources, Icarus options, forced port
define xcheck_run
	@rm -rf $(XCHECK_DIR)/$(1)
	@mkdir -p $(XCHECK_DIR)/$(1)

	@tclsh tests/xcheck/control_outputs.tcl $(XCHECK_TOP_FILE) $(XCHECK_DOC) $(XCHECK_DIR)/$(1)/ports.svh \
	  $(if $(4),$(4) $(XCHECK_DIR)/$(1)/forced_x.sv) > $(XCHECK_DIR)/$(1)/ports.log 2>&1 || { \
	  echo "X CHECK FAIL $(1): port list: $$(sed -n '/^error: /{s///p;q;}' $(XCHECK_DIR)/$(1)/ports.log)"; exit 1; }

	@timeout 300 iverilog -g2012 -DFUNCTIONAL $(3) -I $(XCHECK_DIR)/$(1) -s xcheck_tb -o $(XCHECK_DIR)/$(1)/sim.vvp \
	  $(2) $(XCHECK_MODELS) $(if $(4),$(XCHECK_DIR)/$(1)/forced_x.sv) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_DIR)/$(1)/build.log 2>&1 || { \
	  first=$$(grep -m1 -E 'error|assert' $(XCHECK_DIR)/$(1)/build.log || tail -n1 $(XCHECK_DIR)/$(1)/build.log); \
	  count=$$(grep -c -E 'error|assert' $(XCHECK_DIR)/$(1)/build.log || true); \
	  echo "X CHECK FAIL $(1): Icarus cannot build it, $$count error lines, first $$first ($(XCHECK_DIR)/$(1)/build.log)"; exit 1; }

	@timeout 300 vvp -n $(XCHECK_DIR)/$(1)/sim.vvp +cycles=$(XCHECK_CYCLES) > $(XCHECK_DIR)/$(1)/sim.log 2>&1 \
	  && grep -q '^X CHECK PASS' $(XCHECK_DIR)/$(1)/sim.log || { \
	  reason=$$(sed -n '/X CHECK FAIL /{s/.*X CHECK FAIL //p;q;}' $(XCHECK_DIR)/$(1)/sim.log); \
	  [ -n "$$reason" ] || reason="no verdict: $$(tail -n1 $(XCHECK_DIR)/$(1)/sim.log)"; \
	  echo "X CHECK FAIL $(1): $$reason ($(XCHECK_DIR)/$(1)/sim.log)"; exit 1; }

	@echo "X CHECK PASS $(1): $$(sed -n 's/^X CHECK PASS //p' $(XCHECK_DIR)/$(1)/sim.log)"
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each part is judged by its own key (x-check-NAME) against signoff/pending:
# an unlisted part that fails fails the check, and so does a listed part
# that passes.
x-check:
	@mkdir -p $(XCHECK_DIR)
	@rm -f $(XCHECK_DIR)/parts.txt
	@for part in netlist final rtl; do \
	  if $(MAKE) --no-print-directory -f $(XCHECK_MAKEFILE) x-check-$$part > $(XCHECK_DIR)/$$part.log 2>&1; then \
	    echo "x-check-$$part pass $$(tail -n1 $(XCHECK_DIR)/$$part.log)" >> $(XCHECK_DIR)/parts.txt; \
	  else \
	    echo "x-check-$$part FAIL $$(grep -m1 'X CHECK FAIL' $(XCHECK_DIR)/$$part.log || tail -n1 $(XCHECK_DIR)/$$part.log)" >> $(XCHECK_DIR)/parts.txt; \
	  fi; \
	done
	@tclsh tests/verdict.tcl x-check- $(XCHECK_DIR)/parts.txt

x-check-rtl:
	@test -s $(XCHECK_RTL) || { echo "X CHECK FAIL rtl: no file list $(XCHECK_RTL)"; exit 1; }
	$(call xcheck_run,rtl,-f $(XCHECK_RTL),,)

# The kit's cell models are used as they are; their flops have no delay, so
# bits can be lost behind a clock gate, which changes data but makes no unknown.
x-check-netlist:
	@test -s $(XCHECK_NETLIST) || { echo "X CHECK FAIL netlist: no netlist $(XCHECK_NETLIST)"; exit 1; }
	$(call xcheck_run,netlist,$(XCHECK_NETLIST),,)

# The routed netlist, with scan chains, repair buffers, the clock tree and
# fill cells
x-check-final:
	@test -s $(XCHECK_FINAL) || { echo "X CHECK FAIL final: no netlist $(XCHECK_FINAL)"; exit 1; }
	$(call xcheck_run,final,$(XCHECK_FINAL),,)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

x-check-forced:
	@test -s $(XCHECK_NETLIST) || { echo "X CHECK FAIL forced: no netlist $(XCHECK_NETLIST)"; exit 1; }
	$(call xcheck_run,forced,$(XCHECK_NETLIST),-DXCHECK_DUT=dir_slice_forced_x,$(XCHECK_BAD_PORT))

# A wrapper drives one control output unknown around the synthesized netlist;
# the check must fail on exactly that output, not for want of a tool or file.
x-check-bad:
	@mkdir -p $(XCHECK_DIR)
	@if $(MAKE) --no-print-directory -f $(XCHECK_MAKEFILE) x-check-forced > $(XCHECK_DIR)/forced.log 2>&1; then \
	  echo "X CHECK BAD FAIL the check passed with $(XCHECK_BAD_PORT) unknown ($(XCHECK_DIR)/forced.log)"; exit 1; \
	fi
	@grep -q 'X CHECK FAIL forced: [0-9]* unknown samples, first $(XCHECK_BAD_PORT) = ' $(XCHECK_DIR)/forced.log \
	  || { echo "X CHECK BAD FAIL the check did not find $(XCHECK_BAD_PORT): $$(grep -m1 'X CHECK FAIL' $(XCHECK_DIR)/forced.log)"; exit 1; }
	@echo "X CHECK BAD PASS the check rejected the design with $(XCHECK_BAD_PORT) unknown: $$(sed -n 's/^X CHECK FAIL forced: //p' $(XCHECK_DIR)/forced.log | sed 's/ (.*//')"
