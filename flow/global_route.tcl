# ----------------------------------------------------------------------------
# global_route.tcl  Global routing and fill
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/regions.tcl
source flow/ways.tcl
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
move_off_ways [ord::get_db_block] [plan_regions [ord::get_db_block] $::env(WAY_MASTER)] $::env(WAY_MASTER)
detailed_placement
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $out/6_1_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Antenna repair reroutes the nets that it touches, and with the SRAM
# crossings still overflowing each reroute ran for minutes without end, so
# the antennas are left to the check after detailed routing.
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
report_stage 6_1_grt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_guides $out/6_1_grt.guide
write_db $out/6_1_grt.odb
write_sdc $out/6_1_grt.sdc
