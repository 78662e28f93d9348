rtl/dir_pkg.sv
rtl/dir_ecc_encode.sv
rtl/dir_ecc_decode.sv
rtl/dir_clock_gate.sv
rtl/dir_sync.sv
rtl/dir_reset_sync.sv
rtl/dir_way_ram.sv
rtl/dir_prt_ram.sv
rtl/dir_ring_node.sv
rtl/dir_registers.sv
rtl/dir_init.sv
rtl/dir_ready.sv
rtl/dir_intake.sv
rtl/dir_blt.sv
rtl/dir_prt.sv
rtl/dir_replay.sv
rtl/dir_match.sv
rtl/dir_stages.sv
rtl/dir_lane.sv
rtl/dir_decide.sv
rtl/dir_out_queue.sv
rtl/dir_reply.sv
rtl/dir_recovery.sv
rtl/dir_error_merge.sv
rtl/dir_slice.sv
