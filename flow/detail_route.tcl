# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing and antenna check
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
read_db $out/6_1_grt.odb
flow_layers
read_sdc $out/6_1_grt.sdc
read_guides $out/6_1_grt.guide

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_options [list -output_drc $out/6_2_route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_options -save_guide_updates

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Repair at global routing leaves a few nets just over the ratio once
# routed (ten nets up to 234 against 200 in run route-r2), so each round
# adds diodes and routes the changed nets again. The fill comes out first,
# since the diodes found no free site beside it (DPL-0036 in run route-r3).
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas -ratio_margin 10
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $out/6_2_antenna.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $out/6_2_route.odb
