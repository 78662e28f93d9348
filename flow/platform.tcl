# ----------------------------------------------------------------------------
# platform.tcl  Kit views, parasitics and threads for each stage
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_THREADS)

# Placement repairs setup at the slow corner alone. From the clock tree on,
# a stage sets STAGE_CORNERS to "slow fast" so that hold is repaired at the
# fast corner in the same session.
set stage_corners [expr {[info exists ::env(STAGE_CORNERS)] ? $::env(STAGE_CORNERS) : "slow"}]
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
}
foreach corner $stage_corners {
    set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
    set views [string toupper $corner]
    read_liberty {*}$corner_option $::env(STDCELL_${views}_LIB)
    foreach sram $::env(SRAM_${views}_LIBS) { read_liberty {*}$corner_option $sram }
}

# Parasitics of the kit's flow and the signal layers, once a design is linked.
# ESTIMATE_RC, where set, names a file of layer and wire RC by corner that
# replaces the kit's values in the estimates before extraction.
proc flow_layers {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {[info exists ::env(ESTIMATE_RC)] && $::env(ESTIMATE_RC) ne ""} {
        source $::env(ESTIMATE_RC)
    }
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
}

# Paths and worst slack of a stage, at each of its corners
proc report_stage {stage} {
    set out $::env(FLOW_DIR)
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary > $out/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary >> $out/${stage}_paths.txt
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $out/${stage}_paths.txt

    set report [open $out/$stage.txt w]
    foreach corner $::stage_corners {
        puts $report [format "setup_wns_ns_%-6s   %.3f" $corner [sta::worst_slack -corner $corner -max]]
        puts $report [format "hold_wns_ns_%-6s    %.3f" $corner [sta::worst_slack -corner $corner -min]]
    }
    puts $report [format "setup_tns_ns         %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "hold_tns_ns          %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $report
}
