# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing and antenna check
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/routing.tcl
read_db $out/6_1_grt.odb
flow_layers
read_sdc $out/6_1_grt.sdc
read_guides $out/6_1_grt.guide

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_options [list -output_drc $out/6_2_route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
route_with_antenna_rounds [concat $route_options -save_guide_updates] $::env(ANTENNA_ROUNDS) $out/6_2_antenna.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $out/6_2_route.odb
