# ----------------------------------------------------------------------------
# estimate_compare.tcl  Slow-corner timing, global-route estimate or extracted
# ----------------------------------------------------------------------------

# Times the database COMPARE_DB at the slow corner on the parasitics
# of COMPARE_SOURCE: grt (the global routes kept in the database, with the
# layer RC of the estimate), rcx (the flow's extraction at the slow
# corner's RC) or nominal (the extraction unscaled), with STAGE_CORNERS set
# as in the ECO stage. Writes the worst paths and every signal net's
# capacitance to COMPARE_OUT, for flow/estimate_compare.py.

set out    $::env(COMPARE_OUT)
set source $::env(COMPARE_SOURCE)
file mkdir $out

source flow/platform.tcl
source flow/extraction.tcl
read_db $::env(COMPARE_DB)
flow_layers
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

switch $source {
    grt {
        foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set_routing_layers -signal [lindex [split $::env(SIGNAL_LAYERS) -] 0]-$::env(GRT_TOP_LAYER) \
            -clock $::env(CLOCK_LAYERS)
        if {![grt::have_routes]} { error "$::env(COMPARE_DB) has no route guides" }
        estimate_parasitics -global_routing
    }
    rcx {
        read_corner_spefs [write_corner_spefs $out/rcx $stage_corners]
    }
    nominal {
        set ::env(RC_SCALE) ""
        read_corner_spefs [write_corner_spefs $out/nominal $stage_corners]
    }
    default { error "unknown source $source" }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $::env(COMPARE_PATHS) -endpoint_path_count 1 \
    -format json -fields {capacitance slew fanout net} > $out/${source}_paths.json

# Route length by layer of every signal net, for the estimate's layer RC
set signal_nets [lmap net [[ord::get_db_block] getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? [continue] : [$net getName]}
}]
if {$source eq "grt"} {
    report_wire_length -net [get_nets $signal_nets] -global_route -verbose -file $out/grt_lengths.txt
}

set scene [sta::find_scene [lindex $::stage_corners 0]]
set file [open $out/${source}_nets.tsv w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    set total [expr {[sta::Net_capacitance $sta_net $scene max] * 1e15}]
    set wire  [expr {[sta::Net_wire_capacitance $sta_net $scene max] * 1e15}]
    puts $file "[$net getName]\t[$net getSigType]\t[format %.3f $total]\t[format %.3f $wire]\t[llength [$net getITerms]]"
}
close $file

set report [open $out/${source}.txt w]
puts $report [format "setup_wns_ns   %.3f" [sta::worst_slack -corner [lindex $::stage_corners 0] -max]]
puts $report [format "setup_tns_ns   %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
