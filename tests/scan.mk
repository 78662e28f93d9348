# ----------------------------------------------------------------------------
# scan.mk  Scan chain trace and shift simulation
# ----------------------------------------------------------------------------

SCAN_MAKEFILE    := $(firstword $(MAKEFILE_LIST))

FLOW_DIR         ?= build/flow
SCAN_NETLIST     ?= $(FLOW_DIR)/6_final.v
SCAN_TOP         ?= dir_slice
SCAN_DIR         ?= build/simcheck/scan
SCAN_RUN         ?= check
SCAN_RUN_DIR      = $(SCAN_DIR)/$(SCAN_RUN)
SCAN_THREADS     ?= 4
SCAN_MARGIN      ?= 64
SCAN_SEED        ?= 1
# Clock of each chain, scan_out[0] first
SCAN_CLOCKS      ?= clk_mem clk_mem clk_mem clk_mem clk_mem clk_mem clk_mem clk_ring

SCAN_KIT         ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY     ?= $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_TECH_LEF    ?= $(SCAN_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SCAN_CELL_LEFS   ?= $(SCAN_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                    $(SCAN_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                    $(SCAN_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
SCAN_SRAM_MODELS ?= $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                    $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Cell models come from the typical Liberty file through Yosys, because the
# kit's own models lose bits behind a zero-delay clock tree in Icarus. The
# model is built again only when one of its sources changed.
SCAN_CELLS        = $(SCAN_DIR)/cells.v
SCAN_SOURCES      = $(SCAN_NETLIST) $(SCAN_CELLS) tests/scan/sg13g2_slgcp_1.v $(SCAN_SRAM_MODELS) tests/scan/scan_tb.sv
SCAN_BINARY       = $(SCAN_RUN_DIR)/obj/Vscan_tb
SCAN_VERILATOR    = verilator --binary --timing --timescale 1ns/1ps -j $(SCAN_THREADS) \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
                    -DFUNCTIONAL --x-initial unique --x-assign unique \
                    --top-module scan_tb --Mdir $(SCAN_RUN_DIR)/obj -I$(SCAN_RUN_DIR)
SCAN_TRACE_ENV    = SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_RUN_DIR)/chains.txt SCAN_GATES=$(SCAN_RUN_DIR)/gates.svh \
                    SCAN_CLOCKS="$(SCAN_CLOCKS)" SCAN_TOP=$(SCAN_TOP) SCAN_LIBERTY=$(SCAN_LIBERTY) \
                    SCAN_TECH_LEF=$(SCAN_TECH_LEF) SCAN_CELL_LEFS="$(SCAN_CELL_LEFS)"

.PHONY: scan-check scan-check-bad

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

scan-check:
	@mkdir -p $(SCAN_RUN_DIR)
	@rm -f $(SCAN_RUN_DIR)/chains.txt $(SCAN_RUN_DIR)/gates.svh $(SCAN_RUN_DIR)/shift.log
	@test -s $(SCAN_NETLIST) || { echo "SCAN CHECK FAIL no netlist $(SCAN_NETLIST)"; exit 1; }

	@$(SCAN_TRACE_ENV) timeout 300 openroad -no_init -no_splash -exit -threads 1 \
	  -log $(SCAN_RUN_DIR)/chains.log tests/scan/scan_chains.tcl > /dev/null 2>&1 || { \
	  reason=$$(sed -n '/^error: /{s///p;q;}' $(SCAN_RUN_DIR)/chains.log); \
	  [ -n "$$reason" ] || reason="no verdict: $$(tail -n1 $(SCAN_RUN_DIR)/chains.log)"; \
	  echo "SCAN CHECK FAIL trace: $$reason ($(SCAN_RUN_DIR)/chains.log)"; exit 1; }

	@timeout 120 yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $(SCAN_CELLS)" > /dev/null 2>&1 \
	  || { echo "SCAN CHECK FAIL no cell models from $(SCAN_LIBERTY) ($(SCAN_DIR)/cells.log)"; exit 1; }

	@cat $(SCAN_SOURCES) $(SCAN_RUN_DIR)/gates.svh | md5sum > $(SCAN_RUN_DIR)/sources.md5.new
	@if cmp -s $(SCAN_RUN_DIR)/sources.md5.new $(SCAN_RUN_DIR)/sources.md5 && test -x $(SCAN_BINARY); then \
	  rm $(SCAN_RUN_DIR)/sources.md5.new; \
	else \
	  rm -rf $(SCAN_RUN_DIR)/obj $(SCAN_RUN_DIR)/sources.md5; \
	  timeout 900 $(SCAN_VERILATOR) $(SCAN_SOURCES) > $(SCAN_RUN_DIR)/build.log 2>&1 \
	    || { echo "SCAN CHECK FAIL Verilator build ($(SCAN_RUN_DIR)/build.log): $$(grep -m1 '%Error' $(SCAN_RUN_DIR)/build.log)"; exit 1; }; \
	  mv $(SCAN_RUN_DIR)/sources.md5.new $(SCAN_RUN_DIR)/sources.md5; \
	fi

	@timeout 120 $(SCAN_BINARY) +margin=$(SCAN_MARGIN) +seed=$(SCAN_SEED) \
	  +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 \
	  $$(awk '{ printf "+chain_length_%d=%d +chain_clock_%d=%s ", $$2, $$4, $$2, $$6 }' $(SCAN_RUN_DIR)/chains.txt) \
	  > $(SCAN_RUN_DIR)/shift.log 2>&1 && grep -q '^SCAN SHIFT PASS' $(SCAN_RUN_DIR)/shift.log || { \
	  reason=$$(sed -n '/SCAN SHIFT FAIL /{s/.*SCAN SHIFT FAIL //p;q;}' $(SCAN_RUN_DIR)/shift.log); \
	  [ -n "$$reason" ] || reason="no verdict: $$(tail -n1 $(SCAN_RUN_DIR)/shift.log)"; \
	  echo "SCAN CHECK FAIL shift: $$reason ($(SCAN_RUN_DIR)/shift.log)"; exit 1; }

	@echo "SCAN CHECK PASS $(SCAN_NETLIST): chains of $$(awk '{ printf "%s ", $$4 }' $(SCAN_RUN_DIR)/chains.txt)flops, $$(grep -o '[0-9]* shifts, [0-9]* bits compared' $(SCAN_RUN_DIR)/shift.log)"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A moved scan input must break the trace, a flop whose scan enable is tied
# low must fail the shift, and clock gates whose test enable is scan_mode
# must fail the capture. The trace reports a moved input as a broken
# chain or, where the move skips part of a chain, as flops in no chain. Each must fail with the check's own verdict,
# not for want of a netlist or a tool.
scan-check-bad:
	@mkdir -p $(SCAN_DIR)
	@test -s $(SCAN_NETLIST) || { echo "SCAN CHECK BAD FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	@for fault in moved stuck gated; do \
	  tclsh tests/scan/break_chain.tcl $$fault $(SCAN_NETLIST) $(SCAN_DIR)/$$fault.v > $(SCAN_DIR)/$$fault.txt \
	    || { echo "SCAN CHECK BAD FAIL no $$fault netlist"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-check SCAN_NETLIST=$(SCAN_DIR)/$$fault.v \
	       SCAN_RUN=$$fault > $(SCAN_DIR)/$$fault.log 2>&1; then \
	    echo "SCAN CHECK BAD FAIL the check passed the $$fault netlist ($(SCAN_DIR)/$$fault.log)"; exit 1; \
	  fi; \
	done
	@grep -q -E 'SCAN CHECK FAIL trace: (chain [0-9]+: |[0-9]+ scan flops in no chain)' $(SCAN_DIR)/moved.log \
	  || { echo "SCAN CHECK BAD FAIL moved scan input not found by the trace ($(SCAN_DIR)/moved.log)"; exit 1; }
	@grep -q 'SCAN CHECK FAIL shift: [0-9]* mismatches' $(SCAN_DIR)/stuck.log \
	  || { echo "SCAN CHECK BAD FAIL tied scan enable not found by the shift ($(SCAN_DIR)/stuck.log)"; exit 1; }
	@grep -q 'SCAN CHECK FAIL shift: capture: [0-9]* of [0-9]* flops behind closed clock gates changed' $(SCAN_DIR)/gated.log \
	  || { echo "SCAN CHECK BAD FAIL gates open in capture not found by the capture ($(SCAN_DIR)/gated.log)"; exit 1; }
	@echo "SCAN CHECK BAD PASS the check rejected the three broken netlists: $$(grep -h -o 'SCAN CHECK FAIL.*' $(SCAN_DIR)/moved.log $(SCAN_DIR)/stuck.log $(SCAN_DIR)/gated.log | sed 's/ (.*//' | paste -sd ';' -)"
