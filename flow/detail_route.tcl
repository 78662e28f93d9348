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

detailed_route -output_drc $out/6_2_route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -save_guide_updates -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

check_antennas -report_file $out/6_2_antenna.rpt

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $out/6_2_route.odb
