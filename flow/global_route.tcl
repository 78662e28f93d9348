# ----------------------------------------------------------------------------
# global_route.tcl  Global routing and fill
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/regions.tcl
source flow/ways.tcl
source flow/chains.tcl
read_db $out/5_cts.odb
flow_layers
read_sdc $out/5_cts.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Global routing capacity held back by layer
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The global router counts its top routing layer as blocked over every
# macro, although the ways leave Metal5 free but for the grid's via pads.
# With Metal5 on top, no net could cross the band of ways east-west (run
# grt-r5). TopMetal1 is therefore given to the router as the top layer with
# no capacity, so that Metal5 counts as an inner layer, and no guide may
# use it (checked below).
set_routing_layers -signal [lindex [split $::env(SIGNAL_LAYERS) -] 0]-$::env(GRT_TOP_LAYER) \
    -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(GRT_TOP_LAYER) 1.0

# Capacity held back over the ways, by layer
if {[llength $::env(WAY_ROUTE_ADJUSTMENTS)]} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(WAY_MASTER)} continue
        set box [$inst getBBox]
        set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
        foreach {layer adjustment} $::env(WAY_ROUTE_ADJUSTMENTS) {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
        }
    }
}
move_off_ways [ord::get_db_block] [plan_regions [ord::get_db_block] $::env(WAY_MASTER)] $::env(WAY_MASTER)
detailed_placement
# The router writes the congestion report only when it leaves overflow.
close [open $out/6_1_congestion.rpt w]
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $out/6_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routing parasitics
# ----------------------------------------------------------------------------

# Setup reads about 0.7 ns worse on the routed wires than on placement's
# estimates (run grt-r9: -1.004 ns against -0.344 after the tree), so slew,
# capacitance and timing are repaired again on the global routes. The
# resizer routes the nets that it changes; the cells that legalisation
# moves are routed again between start and end of an incremental route.
proc legalise_incremental {} {
    global_route -start_incremental
    move_off_ways [ord::get_db_block] [plan_regions [ord::get_db_block] $::env(WAY_MASTER)] $::env(WAY_MASTER)
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/6_1_congestion_repair.rpt
}
estimate_parasitics -global_routing
report_stage 6_1_grt_unrepaired
if {$::env(GRT_REPAIR)} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
        -max_wire_length $::env(MAX_WIRE_LENGTH)
    legalise_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) {*}$::env(GRT_SETUP_OPTIONS)
    # The setup repair can string dozens of buffers in one spot on a side
    # path, which then fails once routed (run grt-revb-r5: 39 on the way
    # read enables, -1.0 ns). Chains of GRT_CHAIN_LIMIT or more are removed
    # and their paths sized again.
    if {$::env(GRT_CHAIN_LIMIT) > 0} {
        set chained [buffer_chains [ord::get_db_block] $::env(GRT_CHAIN_LIMIT)]
        puts "Buffer chains: [llength $chained] buffers removed"
        if {[llength $chained]} {
            remove_buffers {*}$chained
            estimate_parasitics -global_routing
            repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap"
        }
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    legalise_incremental
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Timing is reported before antenna repair, after which the router's
# parasitics can no longer be estimated (EST-0005).
estimate_parasitics -global_routing

# Regions in um, for the overflow binned by region
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $out/6_1_regions.txt w]
foreach {name boxes} [plan_regions [ord::get_db_block] $::env(WAY_MASTER)] {
    foreach box $boxes { puts $report "$name [lmap value $box { expr {double($value) / $dbu} }]" }
}
close $report
report_stage 6_1_grt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes beside the gates of long nets, rerouted incrementally
repair_antennas -iterations 5 -ratio_margin 30
check_placement

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_guides $out/6_1_grt.guide
set guides [open $out/6_1_grt.guide]
set above [regexp -all -line " $::env(GRT_TOP_LAYER)\$" [read $guides]]
close $guides
if {$above} { error "$above route guides on $::env(GRT_TOP_LAYER), which carries no signals" }
write_db $out/6_1_grt.odb
write_sdc $out/6_1_grt.sdc
