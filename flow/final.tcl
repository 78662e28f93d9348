# ----------------------------------------------------------------------------
# final.tcl  Final database, netlist, DEF and reports
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
read_db $out/6_2_route.odb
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/6_final_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary >> $out/6_final_paths.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/6_final_paths.txt

set report [open $out/6_final.txt w]
foreach corner $stage_corners {
    puts $report [format "setup_wns_ns_%-6s   %.3f" $corner [sta::worst_slack -corner $corner -max]]
    puts $report [format "hold_wns_ns_%-6s    %.3f" $corner [sta::worst_slack -corner $corner -min]]
}
puts $report [format "setup_tns_ns         %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_tns_ns          %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
