# ----------------------------------------------------------------------------
# final.tcl  Final database, netlist, DEF and reports
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
read_db $out/6_3_eco.odb
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

global_connect
write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
write_sdc     $out/6_final.sdc

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------

# The kit's rules hold one model, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
foreach corner $stage_corners {
    read_spef -corner $corner $out/6_final.spef
}
report_stage 6_final
