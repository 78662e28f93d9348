# ----------------------------------------------------------------------------
# activity.mk  Workload activity of a synthesized netlist
# ----------------------------------------------------------------------------

# The bench's workload run on a netlist with zero-delay cell models, which
# writes the switching activity of every net as SAIF for flow/power.tcl.
# Where a change alters the netlist, power is judged on this activity of the
# new netlist, since the sign-off run's activity names the old one's nets.
ACTIVITY_NETLIST ?= $(FLOW_DIR)/1_synth.v
ACTIVITY_TOP     ?= $(DESIGN_NAME)
ACTIVITY_DIR     ?= $(FLOW_DIR)/activity
ACTIVITY_RUN     ?= +test=workload
ACTIVITY_BENCH   ?= $(BENCH_FILES)
ACTIVITY_THREADS ?= 4
ACTIVITY_LIBERTY  = $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ACTIVITY_MODELS   = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    tests/scan/sg13g2_slgcp_1.v
ACTIVITY_SAIF     = $(ACTIVITY_DIR)/workload.saif

.PHONY: activity

activity:
	@mkdir -p $(ACTIVITY_DIR)
	@test -s $(ACTIVITY_NETLIST) || { echo "no netlist $(ACTIVITY_NETLIST)"; exit 1; }
	timeout 120 yosys -q -l $(ACTIVITY_DIR)/cells.log \
	  -p "read_liberty -ignore_miss_func $(ACTIVITY_LIBERTY); write_verilog -noattr $(ACTIVITY_DIR)/cells.v" > /dev/null
	rm -rf $(ACTIVITY_DIR)/obj
	timeout 1800 verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-MULTITOP \
	  -DFUNCTIONAL --x-initial unique --x-assign unique -j $(ACTIVITY_THREADS) \
	  --output-split 20000 --Mdir $(ACTIVITY_DIR)/obj -o workload \
	  $(ACTIVITY_NETLIST) $(ACTIVITY_DIR)/cells.v $(ACTIVITY_MODELS) $(ACTIVITY_BENCH) flow/activity_dump.sv \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { grep -m3 '%Error' $(ACTIVITY_DIR)/build.log; exit 1; }
	timeout 1200 $(ACTIVITY_DIR)/obj/workload $(ACTIVITY_RUN) +period_ns=$(BENCH_PERIOD) +saif=$(ACTIVITY_DIR)/all.saif \
	  > $(ACTIVITY_DIR)/run.log 2>&1
	@grep -q '^BENCH PASS' $(ACTIVITY_DIR)/run.log || { echo "workload failed on $(ACTIVITY_NETLIST) ($(ACTIVITY_DIR)/run.log)"; exit 1; }
	@# Unused cell models are tops of their own in the SAIF; the bench's
	@# tree alone is kept.
	awk '/^ \(INSTANCE / { keep = ($$2 == "$(BENCH_TOP)") } /^ \(INSTANCE / || !started { started = started || /^ \(INSTANCE /; } \
	  !started || keep || /^\)$$/ { print }' $(ACTIVITY_DIR)/all.saif > $(ACTIVITY_SAIF)
	@grep -q '^ (INSTANCE $(BENCH_TOP)$$' $(ACTIVITY_SAIF) || { echo "no $(BENCH_TOP) in $(ACTIVITY_DIR)/all.saif"; exit 1; }
	rm $(ACTIVITY_DIR)/all.saif
	@grep -v '^-' $(ACTIVITY_DIR)/run.log | tail -n 4
