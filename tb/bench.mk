# ----------------------------------------------------------------------------
# bench.mk  Testbench build and runs
# ----------------------------------------------------------------------------

BENCH_DIR     := build/tb
BENCH_TOP     := dir_slice_tb
BENCH_FILES   := tb/dir_tb_pkg.sv tb/dir_model_pkg.sv tb/dir_env_pkg.sv tb/dir_ring_master.sv tb/dir_slice_tb.sv
BENCH_RTL     ?= rtl/files.f
BENCH_PERIOD  := 7.5
BENCH_THREADS ?= 2

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS  := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# One run a word; a comma separates the plusargs of one run. Tests joined by
# "+" share a run and each starts from a reset of both domains, because the
# bench may have twelve runs at most.
BENCH_RUNS    := +test=workload \
                 +test=random,+seed=1 \
                 +test=random,+seed=2 \
                 +test=random,+seed=3 \
                 +test=ecc+rearm_replay \
                 +test=conflicts+starvation+replay_stream \
                 +test=tables+probe_mix \
                 +test=protocol \
                 +test=reset_mem \
                 +test=reset_ring \
                 +test=reset_sweep \
                 +test=model_cases+recovery_cases

BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                 -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique

BENCH_BIN     := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build

bench-build:
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  -f $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Every run must end with BENCH PASS and print no BENCH FAIL
bench: bench-build
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="$${run//,/ }"; \
	  name="$${run#+}"; \
	  name="$${name//,+/,}"; \
	  log="$(BENCH_DIR)/run.$${name}.log"; \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) +verilator+seed+1 > $$log 2>&1 || true; \
	  last=$$(grep -v -E '^(FIGURE |- |$$)' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$name  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$name  $$(grep -m1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
