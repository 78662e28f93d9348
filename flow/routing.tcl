# ----------------------------------------------------------------------------
# routing.tcl  Detailed routing with rounds of antenna repair
# ----------------------------------------------------------------------------

# Repair at global routing leaves a few nets just over the ratio once
# routed (ten nets up to 234 against 200 in run route-r2), so each round
# adds diodes and routes the changed nets again. The fill comes out first,
# since the diodes found no free site beside it (DPL-0036 in run route-r3).
# The fill is placed again after each round, and also when no round runs.
proc route_with_antenna_rounds {route_options rounds antenna_report} {
    detailed_route {*}$route_options
    for {set round 1} {$round <= $rounds && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas -ratio_margin 10
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route {*}$route_options
    }
    check_antennas -report_file $antenna_report
}
