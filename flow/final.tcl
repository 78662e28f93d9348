# ----------------------------------------------------------------------------
# final.tcl  Final database, netlist, DEF and reports
# ----------------------------------------------------------------------------

set out $::env(FLOW_DIR)

source flow/platform.tcl
source flow/extraction.tcl
read_db $out/6_5_resize.odb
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

# One SPEF for each corner, 6_final_CORNER.spef (flow/extraction.tcl)
read_corner_spefs [write_corner_spefs $out/6_final $stage_corners]
report_stage 6_final

# The clock pins' slew at the typical corner, where the sign-off command
# limits it
source flow/clock_slew.tcl
set report [open $out/6_final.txt a]
puts $report [clock_slew_line]
close $report
