# ----------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed database for the ECO stage
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
read_db $out/6_2_route.odb
flow_layers
read_sdc $out/6_1_grt.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_3_eco_0.spef
foreach corner $stage_corners {
    read_spef -corner $corner $out/6_3_eco_0.spef
}
report_stage 6_3_eco_before
