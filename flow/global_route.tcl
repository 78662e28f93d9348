# ----------------------------------------------------------------------------
# global_route.tcl  Global routing, antenna repair, repair and fill
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
read_db $out/5_cts.odb
flow_layers
read_sdc $out/5_cts.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 and Metal3 carry the cells' pin access, so they are held back most.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out/6_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
# Setup is repaired once, after the tree. Here only the nets that routing
# made longer and the hold paths are repaired.
repair_design -slew_margin $::env(SLEW_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_1_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in before fill, and each round reroutes the nets it touched.
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/6_1_grt_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary >> $out/6_1_grt_paths.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/6_1_grt_paths.txt

set report [open $out/6_1_grt.txt w]
foreach corner $stage_corners {
    puts $report [format "setup_wns_ns_%-6s   %.3f" $corner [sta::worst_slack -corner $corner -max]]
    puts $report [format "hold_wns_ns_%-6s    %.3f" $corner [sta::worst_slack -corner $corner -min]]
}
puts $report [format "setup_tns_ns         %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_tns_ns          %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_guides $out/6_1_grt.guide
write_db $out/6_1_grt.odb
write_sdc $out/6_1_grt.sdc
