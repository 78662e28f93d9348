{
  "top": "dir_slice",
  "files": [
    "build/revb/rtl/dir_pkg.sv",
    "build/revb/rtl/dir_ecc_encode.sv",
    "build/revb/rtl/dir_ecc_decode.sv",
    "build/revb/rtl/dir_clock_gate.sv",
    "build/revb/rtl/dir_sync.sv",
    "build/revb/rtl/dir_reset_sync.sv",
    "build/revb/rtl/dir_way_ram.sv",
    "build/revb/rtl/dir_prt_ram.sv",
    "build/revb/rtl/dir_ring_node.sv",
    "build/revb/rtl/dir_registers.sv",
    "build/revb/rtl/dir_init.sv",
    "build/revb/rtl/dir_ready.sv",
    "build/revb/rtl/dir_intake.sv",
    "build/revb/rtl/dir_blt.sv",
    "build/revb/rtl/dir_prt.sv",
    "build/revb/rtl/dir_replay.sv",
    "build/revb/rtl/dir_match.sv",
    "build/revb/rtl/dir_stages.sv",
    "build/revb/rtl/dir_lane.sv",
    "build/revb/rtl/dir_decide.sv",
    "build/revb/rtl/dir_out_queue.sv",
    "build/revb/rtl/dir_reply.sv",
    "build/revb/rtl/dir_recovery.sv",
    "build/revb/rtl/dir_error_merge.sv",
    "build/revb/rtl/dir_scrub.sv",
    "build/revb/rtl/dir_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mem",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_mem_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "build/revb/tb/dir_tb_pkg.sv",
      "build/revb/tb/dir_model_pkg.sv",
      "build/revb/tb/dir_env_pkg.sv",
      "build/revb/tb/dir_ring_master.sv",
      "build/revb/tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +scrub_interval=0",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ecc+rearm_replay",
      "+test=conflicts+starvation+tables+probe_mix",
      "+test=protocol",
      "+test=reset_mem+reset_ring+reset_sweep",
      "+test=model_cases+recovery_cases",
      "+test=scrub_correct+scrub_interval+scrub_logs",
      "+test=scrub_recovery+scrub_reset+scrub_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dir_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "requests_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
