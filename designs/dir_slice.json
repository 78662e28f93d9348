{
  "top": "dir_slice",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/dir_ecc_encode.sv",
    "rtl/dir_ecc_decode.sv",
    "rtl/dir_clock_gate.sv",
    "rtl/dir_sync.sv",
    "rtl/dir_reset_sync.sv",
    "rtl/dir_way_ram.sv",
    "rtl/dir_prt_ram.sv",
    "rtl/dir_ring_node.sv",
    "rtl/dir_registers.sv",
    "rtl/dir_init.sv",
    "rtl/dir_ready.sv",
    "rtl/dir_intake.sv",
    "rtl/dir_blt.sv",
    "rtl/dir_prt.sv",
    "rtl/dir_replay.sv",
    "rtl/dir_match.sv",
    "rtl/dir_stages.sv",
    "rtl/dir_lane.sv",
    "rtl/dir_decide.sv",
    "rtl/dir_out_queue.sv",
    "rtl/dir_reply.sv",
    "rtl/dir_recovery.sv",
    "rtl/dir_error_merge.sv",
    "rtl/dir_slice.sv"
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
      "tb/dir_tb_pkg.sv",
      "tb/dir_model_pkg.sv",
      "tb/dir_env_pkg.sv",
      "tb/dir_ring_master.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ecc+rearm_replay",
      "+test=conflicts+starvation",
      "+test=tables+probe_mix",
      "+test=protocol",
      "+test=reset_mem",
      "+test=reset_ring",
      "+test=reset_sweep",
      "+test=model_cases+recovery_cases"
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
